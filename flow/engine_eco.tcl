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
# Tile pins behind leaf-slew splits
# ---------------------------------------------------------------------------

# Tree stages before the one that leaves the tiles' and SRAMs' pins out of
# the leaf-slew splits put a split buffer in front of the clock pins of the
# inner tile rows, legalized beside the tile, whose wire then crossed the
# tile sideways. Such a buffer is taken out and the pin goes back on its
# drop. The drop's routed wire no longer holds, so the extracted file is
# read again without it, over placement's estimate of its new wire.
set_wire_rc -clock -layer M5
set unsplit {}
foreach inst [$block getInsts] {
    if {![string match clock_split_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $sinks] || [llength [lmap sink $sinks {expr {[[[$sink getInst] getMaster] isBlock] ? [continue] : $sink}}]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    foreach sink $sinks {
        $sink disconnect
        $sink connect $input
    }
    lappend unsplit [$input getName] [$output getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
proc read_eco_spef {file} {
    global build corners unsplit
    if {[llength $unsplit]} {
        estimate_parasitics -placement
    }
    foreach timing_corner $corners {
        read_spef -corner $timing_corner $file
    }
}
if {[llength $unsplit]} {
    set pin_map [open $build/eco_pins.txt w]
    foreach net $unsplit {
        puts $pin_map "drop $net"
    }
    close $pin_map
    exec python3 flow/spef_pins.py $build/route_eco.spef $build/eco_pins.txt $build/eco_unsplit.spef
    read_eco_spef $build/eco_unsplit.spef
    puts "eco: [expr {[llength $unsplit] / 2}] split buffers taken off tile and SRAM pins"
    eco_report unsplit
}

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
foreach net $unsplit {
    puts $pin_map "drop $net"
}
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
read_eco_spef $build/eco_trimmed.spef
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

# The vector bus's 513 wires, which the router lays on M3 down the spine,
# stay unrepeated here. Two repeaters a wire in the spine (X04 on R07)
# legalized with at most 11.1 um of movement, but the global route then left
# 16,988 overflows, most of them in the spine, and the first detailed pass
# 90,145 violations, against 1,164 and 18,100 in the ECO on R05 without
# them. The bus needs a floorplan answer instead.

eco_route eco
