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
source flow/clock_leaves.tcl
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
set dropped_nets {}
proc read_eco_spef {file} {
    global build corners unsplit dropped_nets
    if {[llength $unsplit] || [llength $dropped_nets]} {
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
# tile flops at their pin plus the tile's own tree (its timing view), and
# each SRAM its lead ahead of the registers. The common arrival is the
# 90th percentile of the register leaves' mean arrivals, so that a few late
# leaves do not lift the whole tree. Each leaf is read at both corners:
# late at SS (arrival_max) and early at FF (arrival_min, the fastest of the
# loaded corners). Balanced at SS alone, R07e's wire-heavy west region came
# about 100 ps after the south at FF, its port registers up to 57.2 ps from
# the mean (S11), and hold repair stopped on them.
set tile_clock_insertion    176
set tile_clock_insertion_ff 112
set sram_leads {
    u_back.u_accum.*  200
    *                 50
}

# Mean arrival of each leaf at SS (latest) and FF (earliest), keyed by its
# kind, driver and lead
proc leaf_means {} {
    global tile_clock_insertion tile_clock_insertion_ff sram_leads
    set leaves [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set early   [get_property $pin arrival_min_rise]
        set lead 0
        set kind register
        if {$master eq "gemm_tile"} {
            set kind tile
            set arrival [expr {$arrival + $tile_clock_insertion}]
            set early   [expr {$early + $tile_clock_insertion_ff}]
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
        dict lappend leaves [list $kind [sta::sta_to_db_inst [get_cells -of_objects $driver]] $lead] [list $arrival $early]
    }
    set means [dict create]
    dict for {key arrivals} $leaves {
        set late  [mean [lmap pair $arrivals {lindex $pair 0}]]
        set early [mean [lmap pair $arrivals {lindex $pair 1}]]
        dict set means $key [list $late $early]
    }
    return $means
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc percentile {values fraction} {
    set values [lsort -real $values]
    return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}
set means [leaf_means]
set registers {}
set registers_ff {}
dict for {key pair} $means {
    if {[lindex $key 0] eq "register"} {
        lappend registers [lindex $pair 0]
        lappend registers_ff [lindex $pair 1]
    }
}
set target    [percentile $registers 0.9]
set target_ff [percentile $registers_ff 0.9]
set lead_scale [expr {$target_ff / $target}]

# How far a leaf lies ahead of its target at SS and at FF
proc misses {lead mean mean_ff} {
    global target target_ff lead_scale
    return [list [expr {$target - $lead - $mean}] [expr {$target_ff - $lead * $lead_scale - $mean_ff}]]
}

foreach kind {register tile sram} {
    set values {}
    set values_ff {}
    dict for {key pair} $means {
        if {[lindex $key 0] eq $kind} {
            lappend values [lindex $pair 0]
            lappend values_ff [lindex $pair 1]
        }
    }
    puts [format "eco leaves: %3d %-8s %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" [llength $values] $kind \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [tcl::mathfunc::min {*}$values_ff] [tcl::mathfunc::max {*}$values_ff]]
}
puts [format "eco target: %.1f ps at SS, %.1f ps at FF" $target $target_ff]

# ---------------------------------------------------------------------------
# Trims
# ---------------------------------------------------------------------------

# Each early leaf gets a chain of buffers in front of its driver's clock
# input. A trim takes 16.5 ps at SS (R04) and trim_delay_ff early at FF;
# the count is the one that leaves the larger of the two corners' misses
# smallest, and a leaf within 8 ps of its target at both gets none. A late
# leaf instead loses trims that the tree stage put in front of its driver,
# or in front of its clock gate when every leaf behind the gate is late,
# by the same rule. On R07e the loader's entry registers, behind their gate
# and five trims, were the latest leaves at both corners (37 ps over the
# mean at SS, 61 ps at FF). The counts are taken from the extracted
# arrivals before any change.
set trim_master [$db findMaster BUFx4f_ASAP7_75t_L]
set trim_delay    16.5
set trim_delay_ff 8.5
set tolerance     8.0
set trims 0
set trimmed 0
set pin_map [open $build/eco_pins.txt w]
foreach net $unsplit {
    puts $pin_map "drop $net"
}

# Trims to take off a late leaf: the count that leaves the larger of the
# two corners' misses smallest, at most those available
proc untrim_count {early early_ff available} {
    global trim_delay trim_delay_ff
    set count 0
    set miss [expr {max(abs($early), abs($early_ff))}]
    for {set n 1} {$n <= $available} {incr n} {
        set trial [expr {max(abs($early + $n * $trim_delay), abs($early_ff + $n * $trim_delay_ff))}]
        if {$trial < $miss} {
            set miss $trial
            set count $n
        }
    }
    return $count
}

# Takes trims off every late leaf by the rule above: any trims in front of
# its driver, or with eco_only those that this stage added, all but the
# farthest
proc untrim_late {eco_only} {
    global means tolerance trim_delay trim_delay_ff
    set removed 0
    set untrimmed 0
    dict for {key pair} $means {
        lassign $key kind inst lead
        lassign $pair mean mean_ff
        lassign [misses $lead $mean $mean_ff] early early_ff
        if {$early >= -$tolerance && $early_ff >= -$tolerance} {
            continue
        }
        set chain [trim_chain $inst]
        set available [llength $chain]
        if {$eco_only} {
            set ours {}
            foreach trim $chain {
                if {![string match eco_clock_trim_* [$trim getName]]} {
                    break
                }
                lappend ours $trim
            }
            set chain $ours
            set available [expr {max(0, [llength $chain] - 1)}]
        }
        set count [untrim_count $early $early_ff $available]
        if {$count > 0} {
            remove_trims $chain $count
            incr removed $count
            incr untrimmed
            dict set means $key [list [expr {$mean - $count * $trim_delay}] [expr {$mean_ff - $count * $trim_delay_ff}]]
        }
    }
    return [list $removed $untrimmed]
}

lassign [untrim_late 0] removed untrimmed
set gate_late [dict create]
dict for {key pair} $means {
    lassign $key kind inst lead
    lassign $pair mean mean_ff
    lassign [misses $lead $mean $mean_ff] early early_ff
    set gate [leaf_gate $inst]
    if {$gate ne "" && $gate ne $inst} {
        dict lappend gate_late $gate [expr {($early < -$tolerance || $early_ff < -$tolerance) ? [list $early $early_ff] : ""}]
    }
}
dict for {gate lates} $gate_late {
    if {"" in $lates} {
        continue
    }
    set least [lindex [lsort -real -decreasing -index 0 $lates] 0]
    set chain [trim_chain $gate]
    set count [untrim_count [lindex $least 0] [lindex $least 1] [llength $chain]]
    if {$count > 0} {
        remove_trims $chain $count
        incr removed $count
        incr untrimmed
    }
}
puts "eco: $removed trims taken off in front of $untrimmed late leaves and gates"

dict for {key pair} $means {
    lassign $key kind inst lead
    lassign $pair mean mean_ff
    lassign [misses $lead $mean $mean_ff] early early_ff
    set count 0
    set miss [expr {max(abs($early), abs($early_ff))}]
    for {set n 1} {$n <= 16} {incr n} {
        set trial [expr {max(abs($early - $n * $trim_delay), abs($early_ff - $n * $trim_delay_ff))}]
        if {$trial < $miss} {
            set miss $trial
            set count $n
        }
    }
    if {$count == 0 || ($early <= $tolerance && $early_ff <= $tolerance)} {
        continue
    }
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $pin]
    lassign [$inst getLocation] x y
    if {[[$input getNet] getName] ni $dropped_nets} {
        puts $pin_map "[$inst getName] $pin eco_clock_trim_$trims A [$trim_master getName]"
    }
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
foreach net [lsort -unique $dropped_nets] {
    puts $pin_map "drop $net"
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
# Second round on the legalized trims
# ---------------------------------------------------------------------------

# A trim stands where the legalizer finds room. On R08e six trims in front
# of one accumulator leaf, legalized apart, took 30 to 35 ps each at SS
# where 16.5 ps was counted, so that leaf came 736.5 ps from the pin and
# set the engine's skew (F08). The trims are therefore legalized here and
# their wires estimated, and a leaf that came out late loses trims that
# this stage added in front of it, by the same rule, all but the farthest,
# which holds the renamed pin of the extracted file.
proc read_estimated {file} {
    global corners
    estimate_parasitics -placement
    foreach timing_corner $corners {
        read_spef -corner $timing_corner $file
    }
}
eco_legalize
read_estimated $build/eco_trimmed.spef
set means [leaf_means]
lassign [untrim_late 1] removed untrimmed
puts "eco: second round, $removed trims taken off in front of $untrimmed late leaves"
read_estimated $build/eco_trimmed.spef
eco_report legalized

# ---------------------------------------------------------------------------
# Hold and setup repair
# ---------------------------------------------------------------------------

# Slew and capacitance first, on the extracted wires, with buffers. R07e's
# ECO, which only sized, left the wire from the pass counter to the APB
# read mux at 1.1 ns of slew and its setup at -251.2 ps at SS. The vector
# bus's wires are dont_touch and stay as they are (see below).
catch {repair_design}
eco_report design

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
