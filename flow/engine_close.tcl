# ---------------------------------------------------------------------------
# engine_close.tcl : closing ECO on the engine's routed ECO database
# ---------------------------------------------------------------------------

# The ECO stage balances the clock and repairs hold on the routed wires of
# the route stage, and then lays every wire anew, so that its figures do
# not hold on the wires it leaves: on R08e its own estimate ended at setup
# -61.4 ps and hold -14.7 ps, and the finished database at -108.9 ps and
# -53.5 ps. This stage reads the ECO's routed wires extracted, moves the
# port registers' clock leaves to the port registers' mean, repairs setup
# by sizing and hold with buffers, and routes again. Its changes are few
# beside the ECO's, so most nets take the same global route as before.
# Keeping the other wires and routing only the changed nets in a fresh
# session failed twice on R08e: after a global route of the changed nets
# (X08) and with guides of their own (X09), the first detailed pass read
# about 685,000 violations at a fifth of the die.

source flow/eco.tcl
source flow/clock_leaves.tcl
source flow/bus_guides.tcl
set dropped_nets {}
eco_load eco
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
eco_report routed

# The tiles' abstract with their M6 shapes in detail, so that the bus can
# cross the tile edges beside the spine on M6 to its repeaters
tile_m6_detail $tile_views/gemm_tile_route.lef

# ---------------------------------------------------------------------------
# Clock pin slew
# ---------------------------------------------------------------------------

# Sign-off holds register clock pins to 60 ps of slew at TT, and on R08e
# three of the loader's entry0 registers read 78.0 ps (S12). A leaf buffer
# whose registers see more than 65 ps at SS here is swapped for a BUFx16f
# of its own threshold voltage. The tile drops take their guides instead.
set upsized [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin slew_max] <= 65.0 || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
    if {[regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> vt]} {
        set strong [$db findMaster BUFx16f_ASAP7_75t_$vt]
        if {$strong ne "NULL" && $strong ne [$driver getMaster]} {
            dict set upsized [$driver getName] [list $driver $strong]
        }
    }
}
# A leaf whose slowest register pin reads over 72 ps at SS, about 60 ps
# at TT, is split as well: the loader's adp leaves span 65 um of the west
# column with 31 registers, and their pins read up to 75.2 ps at TT on
# R09e (S15). With the BUFx16f alone adp[0][0] still read 60.7 ps on R09c
# (S16), and with the split no adp pin was over the limit on R09f (S17).
# The registers farther from the driver along the leaf's longer side go
# to a copy of the driver at their centre, on the same input net.
set slow_leaves [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= 72.0 || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
    if {[string match BUF* [[$driver getMaster] getName]]} {
        dict set slow_leaves [$driver getName] $driver
    }
}
set leaf_splits 0
dict for {name driver} $slow_leaves {
    set output [[$driver findITerm Y] getNet]
    set input  [[$driver findITerm A] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= \
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
    lassign [$driver getLocation] dx dy
    set driver_side [expr {$axis == 2 ? $dy : $dx}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    # The half farther from the driver moves
    set low  [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set low_mean  [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
    set moved [expr {abs($high_mean - $driver_side) > abs($low_mean - $driver_side) ? $high : $low}]
    set master [expr {[dict exists $upsized $name] ? [lindex [dict get $upsized $name] 1] : [$driver getMaster]}]
    set copy [odb::dbInst_create $block $master close_leaf_split_$leaf_splits]
    set net  [odb::dbNet_create $block close_leaf_split_${leaf_splits}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach sink $moved {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    set cx [expr {int([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]] / double([llength $moved]))}]
    set cy [expr {int([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 2}]] / double([llength $moved]))}]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    lappend dropped_nets [$input getName] [$output getName]
    incr leaf_splits
}
puts "close: $leaf_splits clock leaves over 72 ps at SS split in two"
dict for {name pair} $upsized {
    lassign $pair driver strong
    $driver swapMaster $strong
}
puts "close: [dict size $upsized] clock leaf buffers with slow register pins swapped for BUFx16f"

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 5% of the period of
# their mean at every corner (41.7 ps), and the port budgets count from
# the register nearest the mean of all registers. On R08e the feeder's
# act_stage1 registers lay up to 65 ps before the port registers' mean at
# SS and the loader's entry1 registers up to 46 ps after it at FF, where
# the port paths also missed hold. The registers on port paths are found
# by walking the netlist from the ports through logic, in both directions.
# The clocks, the APB port on pclk, the scan and test inputs, which
# sign-off holds at 0, and the resets, which reach the registers only
# through the synchronizers, start no port path on clk.
set untimed_ports {clk pclk apb_* presetn rst_n scan_en test_mode scan_in* scan_out*}
proc port_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach direction {INPUT OUTPUT} {
        set nets {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} {
                continue
            }
            set timed 1
            foreach pattern $::untimed_ports {
                if {[string match $pattern [$bterm getName]]} {
                    set timed 0
                }
            }
            if {$timed} {
                lappend nets [$bterm getNet]
            }
        }
        set seen [dict create]
        for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [string match fake* [$master getName]]} {
                        continue
                    }
                    if {[$master isSequential]} {
                        dict set registers [$inst getName] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {$onward && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $registers
}

# Each port register's clock arrival at SS (latest) and FF (earliest),
# grouped by the driver of its clock net
proc port_leaves {registers} {
    set leaves [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {![dict exists $registers [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        dict lappend leaves [sta::sta_to_db_inst [get_cells -of_objects $driver]] \
            [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $leaves
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set port_regs [port_registers]
set leaves [port_leaves $port_regs]
set all_ss {}
set all_ff {}
dict for {driver arrivals} $leaves {
    foreach pair $arrivals {
        lappend all_ss [lindex $pair 0]
        lappend all_ff [lindex $pair 1]
    }
}
set port_mean    [mean $all_ss]
set port_mean_ff [mean $all_ff]
puts [format "close: %d port registers on %d leaves, mean %.1f ps at SS (%.1f to %.1f), %.1f ps at FF (%.1f to %.1f)" \
    [llength $all_ss] [dict size $leaves] $port_mean [tcl::mathfunc::min {*}$all_ss] [tcl::mathfunc::max {*}$all_ss] \
    $port_mean_ff [tcl::mathfunc::min {*}$all_ff] [tcl::mathfunc::max {*}$all_ff]]

# A leaf whose port registers reach beyond the tolerance of the mean at
# either corner moves by whole stages. An early leaf gets a buffer of its
# driver's master between the driver and its loads, about a trim's delay
# (16.5 ps at SS, 8.5 ps at FF), so that the net ahead of the driver and
# its wire stay as they are; a late leaf loses the trim nearest its driver,
# whose input is the short net from the trim before it. The count is the
# one that leaves the worst register's larger miss smallest.
set stage_delay    16.5
set stage_delay_ff 8.5
set tolerance      25.0
set split_count 0
set untrim_count 0
proc worst_miss {arrivals shift shift_ff} {
    global port_mean port_mean_ff
    set worst 0
    foreach pair $arrivals {
        lassign $pair late early
        set worst [expr {max($worst, abs($late + $shift - $port_mean), abs($early + $shift_ff - $port_mean_ff))}]
    }
    return $worst
}
dict for {driver arrivals} $leaves {
    set miss [worst_miss $arrivals 0 0]
    if {$miss <= $tolerance} {
        continue
    }
    set best 0
    set chain [trim_chain $driver]
    set removable [expr {max(0, [llength $chain] - 1)}]
    for {set n -$removable} {$n <= 3} {incr n} {
        set trial [worst_miss $arrivals [expr {$n * $stage_delay}] [expr {$n * $stage_delay_ff}]]
        if {$trial < $miss - 2.0} {
            set miss $trial
            set best $n
        }
    }
    if {$best < 0} {
        remove_trims $chain [expr {-$best}]
        incr untrim_count [expr {-$best}]
    }
    set master [expr {[string match BUF* [[$driver getMaster] getName]] ? [$driver getMaster] : [$db findMaster BUFx12f_ASAP7_75t_L]}]
    lassign [$driver getLocation] x y
    for {set n 0} {$n < $best} {incr n} {
        set output [[$driver findITerm Y] getNet]
        set buffer [odb::dbInst_create $block $master close_clock_split_$split_count]
        set net [odb::dbNet_create $block close_clock_split_${split_count}_net]
        $net setSigType CLOCK
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        [$buffer findITerm A] connect $output
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr split_count
    }
}
puts "close: $split_count split buffers after port leaf drivers, $untrim_count trims taken off"

# ---------------------------------------------------------------------------
# Bus repeaters
# ---------------------------------------------------------------------------

# Each net that crosses the array gets a BUFx12f in the spine near the
# array's middle (flow/bus_guides.tcl), in a gcell row within 52.7 um of
# it on R10a, with half of each row's free M6 tracks beside the spine in
# use. Its drivers take the strongest inverter or buffer of their kind, as
# on R09f. On R10a the bus read up to 0.41 ns of slew at SS (1.47 ns on
# R09e) where a repeater stood far from the middle.
set repeated [bus_repeaters BUFx12f_ASAP7_75t_L 0.5 0.75]
set north_halves {}
foreach entry $repeated {
    lassign $entry north south
    lappend north_halves $north
    lappend dropped_nets [$north getName]
}
bus_drivers $north_halves

# The nets whose pins changed are dropped from the extracted file and read
# at placement's estimate.
set pin_map [open $build/close_pins.txt w]
foreach inst [$block getInsts] {
    if {![string match close_clock_split_* [$inst getName]]} {
        continue
    }
    set input [[[$inst findITerm A] getNet] getName]
    if {![string match close_clock_split_* $input]} {
        lappend dropped_nets $input
    }
}
foreach name [lsort -unique $dropped_nets] {
    puts $pin_map "drop $name"
}
close $pin_map
exec python3 flow/spef_pins.py $build/eco_eco.spef $build/close_pins.txt $build/close_split.spef
estimate_parasitics -placement
foreach timing_corner $corners {
    read_spef -corner $timing_corner $build/close_split.spef
}
eco_report balanced

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------

# Hold first, then setup by sizing alone, then hold again. On R08e's
# wires (X09) sizing first took hold from -53.6 to -71.3 ps on the
# accumulators' sums, and the hold repair after it then stopped at
# -48.6 ps with RSZ-0064.
unset_dont_use [get_lib_cells HB*]
catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2}
eco_report hold
catch {repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -repair_tns 50 -max_passes 200}
eco_report setup
catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 1}
eco_report hold

# The hold repair stops with RSZ-0064 and leaves endpoints behind: on E14c
# the loader's entry1 registers behind the wl_tdata ports kept -67.3 ps at
# FF while their setup at SS had over 150 ps to spare. Each register pin
# still short of hold gets a delay cell in front of it, one round at a
# time: for a miss over 20 ps the largest whose delay at SS (HB4xp67
# 67 ps, HB2xp67 36 ps, HB1xp67 22 ps at the lightest load) leaves 30 ps
# of its setup slack, and for a smaller miss an HB1xp67.
# Output ports and macro pins are left to the repair above.
proc hold_leftovers {rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set inserted 0
        foreach pin [all_registers -data_pins] {
            set hold [get_property $pin slack_min]
            if {$hold eq "" || $hold >= 0.0} {
                continue
            }
            set setup [get_property $pin slack_max]
            set cell ""
            set sizes [expr {$hold < -20.0 ? {HB4xp67 110.0 HB2xp67 70.0 HB1xp67 55.0} : {HB1xp67 55.0}}]
            foreach {name room} $sizes {
                if {$setup >= $room} {
                    set cell ${name}_ASAP7_75t_R
                    break
                }
            }
            if {$cell eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            set name close_hold_$::hold_cells
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr ::hold_cells
            incr inserted
        }
        eco_report "hold round $round"
        incr total $inserted
        if {!$inserted} {
            break
        }
    }
    puts "close: $total delay cells in front of register pins short of hold"
}
set hold_cells 0
hold_leftovers 4
set_dont_use [get_lib_cells HB*]
eco_report hold

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# As in the ECO stage, every net is routed again from a new global route.
# The two halves of each repeated bus net take guides of their own beside
# the tile drops' (flow/bus_guides.tcl): along the band to an M7 column,
# down the column to the repeater's gcell row and across on M6 to the
# repeater. Five of a gcell column's seven M7 tracks put every column
# within 2.4 um of its net's pins on R09f's global route; on R09's, half of
# them left 29.7 um. With the tiles' M6 in detail the seven detailed passes
# ended with no violation on R10a, where R09f, whose bus took M7 straight
# down, kept 9 at the west edge of u_tile_r0c0 and beside the spine.
rename straight_drop_guides drop_guides_only
proc straight_drop_guides {} {
    drop_guides_only
    repeated_guides $::repeated
}
eco_route close
