# ---------------------------------------------------------------------------
# engine_eco.tcl : clock balance and hold repair on the routed engine
# ---------------------------------------------------------------------------

# The tree stage balances the clock leaves on placement's estimate of the
# clock wires. Once routed, R04's leaves had moved apart: the feeder's
# SRAMs were clocked about 170 ps ahead of the registers' median against
# the planned 50 ps, the accumulators' SRAMs about 300 ps against 200, and
# the tile flops lay 93 ps apart. This stage delays each early leaf to its
# target again on the routed wires' parasitics, repairs hold in place of the
# route stage, whose repair updated the route once for every buffer and did
# not end in 45 minutes (E10), and routes the result again.

source flow/eco.tcl
eco_load route
set db    [ord::get_db]
set block [ord::get_db_block]
eco_report routed

# ---------------------------------------------------------------------------
# Leaf arrivals
# ---------------------------------------------------------------------------

# Targets as in the tree stage: the register leaves' common arrival, the
# tile flops at their pin plus the tile's own tree at SS (its timing view),
# and each SRAM its lead ahead of the registers. The common arrival is the
# 90th percentile of the register leaves' mean arrivals at SS, so that a
# few late leaves do not lift the whole tree.
set tile_clock_insertion 176
set sram_leads {
    u_back.u_accum.*  200
    *                 50
}

set leaves [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set lead 0
    set kind register
    if {$master eq "gemm_tile"} {
        set kind tile
        set arrival [expr {$arrival + $tile_clock_insertion}]
    } elseif {[string match fake* $master]} {
        set kind sram
        foreach {pattern value} $sram_leads {
            if {[string match $pattern [get_full_name $cell]]} {
                set lead $value
                break
            }
        }
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict lappend leaves [list $kind [sta::sta_to_db_inst [get_cells -of_objects $driver]] $lead] $arrival
}

set registers {}
set means [dict create]
dict for {key arrivals} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $key $mean
    if {[lindex $key 0] eq "register"} {
        lappend registers $mean
    }
}
set registers [lsort -real $registers]
set target [lindex $registers [expr {int(0.9 * ([llength $registers] - 1))}]]

foreach kind {register tile sram} {
    set values {}
    dict for {key mean} $means {
        if {[lindex $key 0] eq $kind} {
            lappend values $mean
        }
    }
    puts [format "eco leaves: %3d %-8s %.1f to %.1f ps" [llength $values] $kind \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "eco target: %.1f ps" $target]

# ---------------------------------------------------------------------------
# Trims
# ---------------------------------------------------------------------------

# Each early leaf gets a chain of buffers in front of its driver's clock
# input, one for every 16.5 ps that it lies more than 8 ps ahead of its
# target, the delay of one trim at SS on R04. The counts are taken from
# the extracted arrivals before any change.
set trim_master [$db findMaster BUFx4f_ASAP7_75t_L]
set trim_delay 16.5
set tolerance  8.0
set trims 0
set trimmed 0
set pin_map [open $build/eco_pins.txt w]
dict for {key mean} $means {
    lassign $key kind inst lead
    set early [expr {$target - $lead - $mean}]
    if {$early <= $tolerance} {
        continue
    }
    set count [expr {max(1, int(round($early / $trim_delay)))}]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $pin]
    lassign [$inst getLocation] x y
    puts $pin_map "[$inst getName] $pin eco_clock_trim_$trims A [$trim_master getName]"
    for {set n 0} {$n < $count} {incr n} {
        set buffer [odb::dbInst_create $block $trim_master eco_clock_trim_$trims]
        set net [odb::dbNet_create $block eco_clock_trim_${trims}_net]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $net
        $input disconnect
        $input connect $net
        incr trims
    }
    incr trimmed
}
close $pin_map
puts "eco: $trims trims on $trimmed leaves"

# The first trim of each chain stands where the leaf driver's input stood,
# on the same routed wire. The extracted file is read again with those
# pins renamed, so that the nets ahead of the trims keep their wires'
# parasitics on the new pins. On R05's routed database this moved the
# balanced figures little (setup -319.3 against -319.6 ps, hold total
# -30,810 against -30,928 ps), so the loss of those parasitics was not
# what left R05e's hold misses. The trims' own nets are a few microns long
# and read without parasitics.
exec python3 flow/spef_pins.py $build/route_eco.spef $build/eco_pins.txt $build/eco_trimmed.spef
foreach timing_corner $corners {
    read_spef -corner $timing_corner $build/eco_trimmed.spef
}
eco_report balanced

# ---------------------------------------------------------------------------
# Hold and setup repair
# ---------------------------------------------------------------------------

# Setup is repaired by sizing alone, and hold after it, since sizing for
# setup took 23 ps off hold on R04. Hold keeps 15 ps beyond sign-off's,
# against 6 ps at the tile, for the reroute that follows.
catch {repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -repair_tns 50 -max_passes 200}
eco_report setup

unset_dont_use [get_lib_cells HB*]
catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 2}
set_dont_use [get_lib_cells HB*]
eco_report hold

eco_route eco
