# ---------------------------------------------------------------------------
# fix_repairs.tcl : repairs of the fix stage, timed on extracted wires
# ---------------------------------------------------------------------------

# Each repair here changes a cell's master or a pin's net and keeps every
# other cell in place, so that the wires that the closing ECO extracted
# still time the nets around it. Each change is timed at once, at SS and
# FF, and taken back where it does not hold.

# ---------------------------------------------------------------------------
# Paths launched by the tiles
# ---------------------------------------------------------------------------

# The tiles' clock pins come earlier once this stage lays the spine's
# clock trunk straight (spine_trunk_guides, flow/engine_fix.tcl), which
# it times on the closing ECO's wires: on R12b u_tile_r3c1's clock pin
# read 408.8 ps at SS on those wires and 341.8 ps on the final ones, and
# hold through a delay cell that the stage had swapped on a tile's
# partial sum into an accumulator fell from a predicted 31.1 to -34.5 ps
# (hold30134). Placement's estimate does not stand in for those wires:
# with the trunk's nets dropped from the extracted file they read no wire
# at all, and u_tile_r3c1's clock pin 241.9 ps (R12d, stopped). A change
# that shortens a path therefore keeps tile_margin ps more hold where the
# worst hold path through the pin starts at a tile.
set tile_margin 70.0
proc tile_launched {pin} {
    set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
    if {$path eq ""} {
        return 0
    }
    set start [get_property $path startpoint]
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} {
        return 0
    }
    return [expr {[[[sta::sta_to_db_inst $cell] getMaster] getName] eq "gemm_tile"}]
}

# ---------------------------------------------------------------------------
# Delay cells on paths short of setup
# ---------------------------------------------------------------------------

# The hold repairs of the ECO and closing stages put delay cells on read
# data and input paths while the SRAMs' clocks still led their registers
# by more than they do once routed and trimmed. On R11e's final database
# the worst setup path at SS, g_acc[1]'s read data through the adder,
# began with an HB4xp67 (hold31019) that took 165.8 ps, while the hold
# checks through that cell had 155.4 ps to spare. Each delay cell whose
# output reads negative setup slack, worst first, takes the fastest of
# the candidate masters that leaves every hold check through it at least
# floor ps (floor and tile_margin where a tile launches the worst of
# them), or no worse than before where it had less, and gains setup.
# The timer swaps the masters (replace_cell), so that the parasitics stay
# its own: swapped in the database, the next repair stopped with EST-0104.
proc hold_cell_swaps {candidates floor} {
    set block [ord::get_db_block]
    set cells {}
    foreach cell [get_cells * -filter "ref_name=~HB*"] {
        set slack [get_property [get_pins -of_objects $cell -filter "direction==output"] slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < 0.0} {
            lappend cells [list $slack [get_full_name $cell]]
        }
    }
    set swapped 0
    foreach item [lsort -real -index 0 $cells] {
        set name   [lindex $item 1]
        set inst   [$block findInst $name]
        set input  [get_pins -of_objects [get_cells $name] -filter "direction==input"]
        set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
        set setup  [get_property $output slack_max]
        set hold   [get_property $input slack_min]
        if {$setup >= 0.0 || $hold eq "" || $hold eq "INF"} {
            continue
        }
        set master [[$inst getMaster] getName]
        set bound  [expr {min($hold, $floor + ([tile_launched $input] ? $::tile_margin : 0.0))}]
        foreach candidate $candidates {
            if {$candidate eq $master} {
                continue
            }
            replace_cell $name $candidate
            set new_setup [get_property $output slack_max]
            set new_hold  [get_property $input slack_min]
            if {$new_hold >= $bound && $new_setup > $setup + 1.0} {
                puts [format "fix: %s %s for %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
                    $name $candidate $master $setup $new_setup $hold $new_hold]
                incr swapped
                break
            }
            replace_cell $name $master
        }
    }
    puts "fix: $swapped delay cells on paths short of setup swapped for faster cells"
}

# ---------------------------------------------------------------------------
# Clock pins far from their leaf
# ---------------------------------------------------------------------------

# A register clock pin over limit ps of slew at SS moves to the nearest
# leaf buffer (one that clocks registers, no trim) below the same clock
# gate whose output arrives within window ps of its own leaf's at SS and
# FF and stands within reach um of the register, less than half as far
# as its own leaf. Where there is none, a BUFx4f beside the register,
# named prefix_N, drives its clock pin from its leaf's net, about 17 ps
# later at SS. On R11e u_back.u_drain.u_queue.out_beat[257]
# stood 38 um across and 38 um up from its leaf's BUFx16f, among whose
# other loads it was the only far one, and read 92.3 ps at TT against
# 60 ps (S23).
proc far_sink_moves {limit window reach {prefix fix_clock_sink}} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" ||
            [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        if {[regexp {clock_trim_} [$inst getName]]} {
            continue
        }
        set clocks_registers 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                set clocks_registers 1
                break
            }
        }
        set gate [leaf_gate $inst]
        if {$gate ne "" && $clocks_registers} {
            dict lappend leaves [$gate getName] $inst
        }
    }
    set moved 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst  [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set net    [$iterm getNet]
        set driver [[$net getFirstOutput] getInst]
        set gate   [leaf_gate $driver]
        if {$gate eq ""} {
            continue
        }
        set own [sta::find_pin [$driver getName]/Y]
        set late  [get_property $own arrival_max_rise]
        set early [get_property $own arrival_min_rise]
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] dx dy
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set best ""
        set best_distance [expr {min($reach * $dbu, (abs($dx - $x) + abs($dy - $y)) / 2)}]
        foreach other [dict get $leaves [$gate getName]] {
            if {$other eq $driver} {
                continue
            }
            set output [sta::find_pin [$other getName]/Y]
            if {abs([get_property $output arrival_max_rise] - $late) > $window ||
                abs([get_property $output arrival_min_rise] - $early) > $window} {
                continue
            }
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            set name ${prefix}_$moved
            puts [format "fix: %s (%.1f ps of clock slew at SS) has no other leaf in reach and takes %s, a BUFx4f beside it" \
                [$inst getName] [get_property $pin slew_max] $name]
            set block  [ord::get_db_block]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $iterm connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr moved
            continue
        }
        puts [format "fix: %s (%.1f ps of clock slew at SS) moves from %s to %s, %.1f um away" \
            [$inst getName] [get_property $pin slew_max] [$driver getName] [$best getName] [expr {double($best_distance) / $dbu}]]
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
    }
    puts "fix: $moved register clock pins moved to nearer leaves or given a buffer"
}

# ---------------------------------------------------------------------------
# Late port leaves
# ---------------------------------------------------------------------------

# Sign-off holds each port register within 41.7 ps of the port registers'
# mean at each corner. On R11e the loader's entry1 registers, on long
# west-column leaves, read 43.3 ps after the mean at FF and 41.4 ps at TT,
# while at SS they passed (S23); the same entries missed hold at FF behind
# the wl_tdata ports. Timed at SS and FF in one session, those leaves'
# registers read 22 to 32 ps after the mean at SS and 24 to 28 ps at FF,
# where sign-off, one corner a session, read up to 43.3 ps: the arrivals
# of this session rank the leaves but do not measure the miss. A leaf
# whose registers read more than trigger ps after the mean at FF loses at
# most 'most' of the trims ahead of it (about 16.5 ps at SS and 8.5 ps at
# FF each), as many as bring its worst register nearest the mean at both
# corners, within tolerance at each. Only late leaves change: balancing
# every leaf on the routed wires (R11c) took setup at SS into the
# entries to -108.0 ps.
proc late_port_leaves {trigger tolerance most} {
    global port_mean port_mean_ff
    set leaves [port_leaves [port_registers]]
    lassign [port_means $leaves] all_ss all_ff
    puts [format "fix: %d port registers, mean %.1f ps at SS, %.1f ps at FF" [llength $all_ss] $port_mean $port_mean_ff]
    set removed 0
    dict for {driver arrivals} $leaves {
        set late_ff [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
        if {$late_ff - $port_mean_ff <= $trigger} {
            continue
        }
        set chain [trim_chain $driver]
        set miss [worst_miss $arrivals 0 0]
        set count 0
        for {set n 1} {$n <= min($most, [llength $chain])} {incr n} {
            set trial [worst_miss $arrivals [expr {-16.5 * $n}] [expr {-8.5 * $n}]]
            if {$trial < $miss - 1.0 && $trial < $tolerance} {
                set miss $trial
                set count $n
            }
        }
        puts [format "fix: port leaf %s, %d registers up to %.1f ps after the mean at FF: %d of %d trims off" \
            [$driver getName] [llength $arrivals] [expr {$late_ff - $port_mean_ff}] $count [llength $chain]]
        if {$count} {
            remove_trims $chain $count
            incr removed $count
        }
    }
    puts "fix: $removed trims taken off late port leaves"
}

# ---------------------------------------------------------------------------
# Setup by sizing
# ---------------------------------------------------------------------------

# The stock setup repair by sizing alone stopped here with GRT-0703 after
# its first move (R12a). Each endpoint short of setup, worst first, has
# the cells of its worst path tried in turn with the larger masters of
# the same function, in its own threshold voltage or SLVT, and with its
# own size in SLVT; a cell keeps the master that gains the endpoint most
# where the drivers of its inputs lose no more than 0.5 ps of setup
# (or keep 10 ps) and the hold checks through it keep at least floor ps
# (floor and tile_margin where a tile launches the worst of them), or
# what they had where less. Clock cells, delay cells, registers,
# macros and cells on nets that stay untouched (the bus) keep their
# masters.
proc drive_strength {drive} {
    regsub {f$} $drive {} drive
    return [expr {[string map {p .} [regsub {^p} $drive {0p}]]}]
}
proc sizing_families {} {
    set families [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(.*?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive - vt]} {
                continue
            }
            if {[regexp {^(HB|ICG|CK|DFF|SDF|DLL|DHL|TIE|DECAP|FILL|TAP|HA|FA|MAJ)} $base] || [$master isSequential]} {
                continue
            }
            set cell [get_lib_cells -quiet $name]
            if {$cell eq "" || [get_property [lindex $cell 0] dont_use]} {
                continue
            }
            dict lappend families $base [list $name $vt [drive_strength $drive]]
        }
    }
    return $families
}
proc sizing_candidates {families master} {
    if {![regexp {^(.*?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive - vt] ||
        ![dict exists $families $base]} {
        return {}
    }
    set strength [drive_strength $drive]
    set larger {}
    set candidates {}
    foreach entry [dict get $families $base] {
        lassign $entry name other_vt other_strength
        if {$name eq $master || ($other_vt ne $vt && $other_vt ne "SL")} {
            continue
        }
        if {$other_strength == $strength && $other_vt eq "SL"} {
            lappend candidates $name
        } elseif {$other_strength > $strength} {
            lappend larger [list $name $other_strength]
        }
    }
    foreach entry [lrange [lsort -real -index 1 $larger] 0 3] {
        lappend candidates [lindex $entry 0]
    }
    return $candidates
}
proc sizable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net isDoNotTouch] || [$net getSigType] eq "CLOCK")} {
            return 0
        }
    }
    return 1
}
proc pin_slack {pin property} {
    set slack [get_property $pin $property]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}
# The output pins that drive a cell's inputs
proc input_drivers {cell} {
    set drivers {}
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                lappend drivers $driver
            }
        }
    }
    return $drivers
}
proc setup_sizes {passes endpoints floor} {
    set block    [ord::get_db_block]
    set families [sizing_families]
    set resized  [dict create]
    set trials   0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set changes 0
        set ends [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -slack_max 0.0]
        foreach end [lmap path $ends {get_full_name [get_property $path endpoint]}] {
            set end_pin [get_pins -quiet $end]
            if {$end_pin eq ""} {
                set end_pin [get_ports $end]
            }
            set path [lindex [find_timing_paths -path_delay max -to $end_pin -group_path_count 1] 0]
            if {$path eq "" || [get_property $path slack] >= 0.0} {
                continue
            }
            set names {}
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell ne "" && [get_full_name $cell] ni $names} {
                    lappend names [get_full_name $cell]
                }
            }
            foreach name $names {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![sizable $inst]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                set candidates [sizing_candidates $families $master]
                if {![llength $candidates]} {
                    continue
                }
                set cell    [get_cells $name]
                set drivers [input_drivers $cell]
                set outputs [get_pins -of_objects $cell -filter "direction==output"]
                set slack   [pin_slack $end_pin slack_max]
                set before  [lmap driver $drivers {pin_slack $driver slack_max}]
                set hold    [tcl::mathfunc::min 1e9 {*}[lmap pin $outputs {pin_slack $pin slack_min}]]
                set bound   [expr {min($hold, $floor + ([tile_launched [lindex $outputs 0]] ? $::tile_margin : 0.0))}]
                set best $master
                set best_slack $slack
                foreach candidate $candidates {
                    replace_cell $name $candidate
                    incr trials
                    set new_slack [pin_slack $end_pin slack_max]
                    if {$new_slack <= $best_slack + 0.5} {
                        continue
                    }
                    set fits 1
                    foreach driver $drivers old $before {
                        set now [pin_slack $driver slack_max]
                        if {$now < $old - 0.5 && $now < 10.0} {
                            set fits 0
                        }
                    }
                    if {$fits && [tcl::mathfunc::min 1e9 {*}[lmap pin $outputs {pin_slack $pin slack_min}]] >= $bound} {
                        set best $candidate
                        set best_slack $new_slack
                    }
                }
                replace_cell $name $best
                if {$best ne $master} {
                    dict set resized $name $best
                    incr changes
                    puts [format "fix: %s %s for %s, %s at %.1f ps (was %.1f)" $name $best $master $end $best_slack $slack]
                }
            }
        }
        # The timer's running worst and total slack go stale under these
        # swaps (-1314.9 ps reported where every path group's worst read
        # -81.0 ps); a full update sets them right.
        sta::find_timing_cmd 1
        eco_report "sizing pass $pass"
        if {!$changes} {
            break
        }
    }
    puts "fix: [dict size $resized] cells resized for setup in $trials trials"
}

# ---------------------------------------------------------------------------
# Trims
# ---------------------------------------------------------------------------

# count BUFx4f trims in a chain from the net feed, at x y, named
# prefix_first onward with their output nets prefix_N_net; returns the
# last net
proc add_trims {feed count x y prefix first} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    for {set n $first} {$n < $first + $count} {incr n} {
        set trim [odb::dbInst_create $block $master ${prefix}_$n]
        set net  [odb::dbNet_create $block ${prefix}_${n}_net]
        $net setSigType CLOCK
        [$trim findITerm A] connect $feed
        [$trim findITerm Y] connect $net
        $trim setLocation $x $y
        $trim setPlacementStatus PLACED
        set feed $net
    }
    return $feed
}

# A register's worst setup slack on its outputs (the paths it launches),
# worst hold slack on its outputs and worst setup slack on its data
# inputs, as {launch hold setup}
proc register_slacks {inst} {
    set launch 1e9
    set hold 1e9
    set setup 1e9
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq "" || [get_property $pin is_clock]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set launch [expr {min($launch, [pin_slack $pin slack_max])}]
            set hold   [expr {min($hold, [pin_slack $pin slack_min])}]
        } else {
            set setup  [expr {min($setup, [pin_slack $pin slack_max])}]
        }
    }
    return [list $launch $hold $setup]
}

# ---------------------------------------------------------------------------
# Later capture for leaves with setup to spare after them
# ---------------------------------------------------------------------------

# On R11e's final with the swaps and sizing above, the accumulators' sums
# still missed setup by up to 27.5 ps at SS (g_acc[11], [16], [9]), while
# every path launched from the registers of those leaves had over 360 ps
# to spare. A leaf whose registers miss setup and clock no port register
# takes as many BUFx4f trims in front of its driver as close its worst
# miss with 2 ps over (about 16.5 ps each at SS), at most 'most', where
# the paths launched from its registers keep margin ps after the trims.
# The hold checks that this moves are left to the delay cells after it.
proc capture_trims {most margin} {
    set ports  [port_registers]
    set leaves [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $path endpoint]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set driver [[[$clock getNet] getFirstOutput] getInst]
        dict set leaves [$driver getName] $driver
    }
    set added 0
    dict for {name driver} $leaves {
        if {![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set setup 1e9
        set launch 1e9
        set fits 1
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $ports [$inst getName]]} {
                set fits 0
                break
            }
            lassign [register_slacks $inst] register_launch - register_setup
            set launch [expr {min($launch, $register_launch)}]
            set setup  [expr {min($setup, $register_setup)}]
        }
        if {!$fits || $setup >= 0.0} {
            continue
        }
        set count [expr {min($most, int(ceil((2.0 - $setup) / 16.5)))}]
        if {$launch - 17.5 * $count < $margin} {
            puts [format "fix: leaf %s misses %.1f ps and launches with %.1f ps: no trims" $name $setup $launch]
            continue
        }
        set input [$driver findITerm A]
        set feed [$input getNet]
        lassign [$driver getLocation] x y
        set feed [add_trims $feed $count $x $y fix_capture_trim $added]
        incr added $count
        $input disconnect
        $input connect $feed
        puts [format "fix: leaf %s misses %.1f ps and launches with %.1f ps: %d trims" $name $setup $launch $count]
    }
    puts "fix: $added trims for later capture"
}

# ---------------------------------------------------------------------------
# Delay cells in front of register pins
# ---------------------------------------------------------------------------

# hold_leftovers (flow/close_repairs.tcl) for register pins only, and for
# those with under margin ps of hold: on R12b that procedure put
# an HB1xp67 in front of a tile's input (u_tile_r0c1/wt_data_in[17]) at
# the tile's origin, far from the pin, and the path read -85.4 ps of setup
# at SS once routed; and on R12c the loader's entries read -23.3 ps of
# hold at FF once routed where the stage read -4.9 ps, since the nets
# whose pins it changes read no wire until they are routed. Pins of
# hardened blocks and SRAMs are left to the repairs before.
proc register_hold_cells {rounds prefix margin} {
    hold_leftovers $rounds $prefix $margin 0
}

# ---------------------------------------------------------------------------
# Clock nets of the spine's trunk
# ---------------------------------------------------------------------------

# A net's pins' x and y and their bounds, as {xs ys x0 x1 y0 y1}
proc pin_box {net} {
    set px {}
    set py {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend px $x
        lappend py $y
    }
    return [list $px $py [tcl::mathfunc::min {*}$px] [tcl::mathfunc::max {*}$px] \
        [tcl::mathfunc::min {*}$py] [tcl::mathfunc::max {*}$py]]
}

# Each clock net whose pins all lie in the spine within 2 um of each other
# across, and at least 20 um apart along it
proc spine_trunk_nets {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [spine_span] sx0 sx1
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
            continue
        }
        if {[llength [$net getITerms]] < 2} {
            continue
        }
        lassign [pin_box $net] px py x0 x1 y0 y1
        if {$x0 >= $sx0 && $x1 <= $sx1 && $x1 - $x0 <= 2 * $dbu && $y1 - $y0 >= 20 * $dbu} {
            lappend nets $net
        }
    }
    return $nets
}
