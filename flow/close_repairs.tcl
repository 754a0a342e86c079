# ---------------------------------------------------------------------------
# close_repairs.tcl : repairs shared by the closing ECO and the fix stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Slow clock leaves
# ---------------------------------------------------------------------------

# Leaf buffers whose register pins read over limit ps of clock slew at SS,
# each with the BUFx16f of its own threshold voltage: a dict from the
# driver's name to {driver master}. Tiles' pins are left to their drops.
proc slow_leaf_upsizes {limit} {
    set db [ord::get_db]
    set upsized [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property $pin slew_max] <= $limit || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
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
    return $upsized
}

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

# Sets the port registers' mean arrivals at SS and FF from port_leaves;
# returns the arrivals at SS and at FF
proc port_means {leaves} {
    global port_mean port_mean_ff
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
    return [list $all_ss $all_ff]
}

proc worst_miss {arrivals shift shift_ff} {
    global port_mean port_mean_ff
    set worst 0
    foreach pair $arrivals {
        lassign $pair late early
        set worst [expr {max($worst, abs($late + $shift - $port_mean), abs($early + $shift_ff - $port_mean_ff))}]
    }
    return $worst
}

# Balances the port registers' clock leaves to their mean, with new
# buffers named after prefix; returns the counts of split buffers and of
# trims taken off.
# A leaf whose port registers reach beyond the tolerance of the mean at
# either corner moves by whole stages. An early leaf gets a buffer of its
# driver's master between the driver and its loads, about a trim's delay
# (16.5 ps at SS, 8.5 ps at FF), so that the net ahead of the driver and
# its wire stay as they are; a late leaf loses the trim nearest its driver,
# whose input is the short net from the trim before it. The count is the
# one that leaves the worst register's larger miss smallest.
proc balance_port_leaves {prefix tolerance} {
    global port_mean port_mean_ff
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set leaves [port_leaves [port_registers]]
    lassign [port_means $leaves] all_ss all_ff
    puts [format "%s: %d port registers on %d leaves, mean %.1f ps at SS (%.1f to %.1f), %.1f ps at FF (%.1f to %.1f)" \
        $prefix [llength $all_ss] [dict size $leaves] $port_mean [tcl::mathfunc::min {*}$all_ss] [tcl::mathfunc::max {*}$all_ss] \
        $port_mean_ff [tcl::mathfunc::min {*}$all_ff] [tcl::mathfunc::max {*}$all_ff]]

    set stage_delay    16.5
    set stage_delay_ff 8.5
    set split_count 0
    set untrim_count 0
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
            set buffer [odb::dbInst_create $block $master ${prefix}_clock_split_$split_count]
            set net [odb::dbNet_create $block ${prefix}_clock_split_${split_count}_net]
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
    puts "$prefix: $split_count split buffers after port leaf drivers, $untrim_count trims taken off"
    return [list $split_count $untrim_count]
}

# ---------------------------------------------------------------------------
# Hold leftovers
# ---------------------------------------------------------------------------

# The hold repair stops with RSZ-0064 and leaves endpoints behind: on E14c
# the loader's entry1 registers behind the wl_tdata ports kept -67.3 ps at
# FF while their setup at SS had over 150 ps to spare. Each register pin
# still short of hold gets a delay cell in front of it, one round at a
# time: for a miss over 20 ps the largest whose delay at SS (HB4xp67
# 67 ps, HB2xp67 36 ps, HB1xp67 22 ps at the lightest load) leaves 30 ps
# of its setup slack, and for a smaller miss an HB1xp67.
# Output ports and macro pins are left to the repair above. A pin counts
# as short while its hold is under margin ps, by its hold less margin;
# with blocks 0, pins of hardened blocks and SRAMs are left as well (the
# fix stage, flow/fix_repairs.tcl).
proc hold_leftovers {rounds prefix {margin 0.0} {blocks 1}} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set inserted 0
        foreach pin [all_registers -data_pins] {
            set hold [get_property $pin slack_min]
            if {$hold eq "" || $hold >= $margin} {
                continue
            }
            set hold [expr {$hold - $margin}]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {!$blocks && [[$inst getMaster] isBlock]} {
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
            lassign [$inst getLocation] x y
            set name ${prefix}_$::hold_cells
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
    puts "eco: $total delay cells in front of register pins short of hold"
}
