# ---------------------------------------------------------------------------
# engine_global_place.tcl : engine placement with unbuffered bus wires
# ---------------------------------------------------------------------------

# Each vector bus wire runs from its first stage in the north band to its
# second at the foot of the spine. Repair would put two repeaters a wire in
# the spine, whose 8.6 um then carry 1,024 of them and overflow. The wires
# instead stay unbuffered and run on M7 over the tile edges, driven by an
# INVx4 beside the first stage. Over 300 um of M7 that is about 120 ps.
proc bus_drivers {} {
    global block
    set drivers {}
    foreach flop [$block getInsts] {
        if {![string match {u_vector_bus.north_*} [$flop getName]]} {
            continue
        }
        foreach load [[[$flop findITerm QN] getNet] getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || ![regexp {^INV} [[$inst getMaster] getName]]} {
                continue
            }
            foreach sink [[[$inst findITerm Y] getNet] getITerms] {
                if {[string match {u_vector_bus.south_*} [[$sink getInst] getName]]} {
                    lappend drivers [list $inst $flop]
                    break
                }
            }
        }
    }
    if {[llength $drivers] != 513} {
        error "found [llength $drivers] vector bus wires, 513 expected"
    }
    return $drivers
}

# Synthesis leaves one tie-high cell for every SRAM write mask and one
# tie-low cell for the partial sums into tile row 0, nets of 1,665 and 864
# pins across the die. Each pin gets a tie cell of its own ahead of global
# placement, which places them.
rename global_placement global_placement_all
proc global_placement {args} {
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

    # The drivers stay fixed beside their flops through global placement,
    # whose timing-driven repair would otherwise buffer their inputs from
    # wherever it first put them.
    set driver_master [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
    set drivers [bus_drivers]
    foreach pair $drivers {
        lassign $pair inverter flop
        lassign [$flop getLocation] x y
        $inverter swapMaster $driver_master
        $inverter setLocation $x $y
        $inverter setPlacementStatus FIRM
        [[$inverter findITerm Y] getNet] setDoNotTouch 1
    }

    # The weight loader's corner held 2,104 of R04's 3,444 routing
    # violations, packed with port buffers and hold buffers added after
    # this placement. Its logic is placed at a lower density, and the
    # blockage goes again before legalization.
    set corner [create_blockage -region {0 325 45 384.75} -max_density 35]
    global_placement_all {*}$args
    odb::dbBlockage_destroy $corner

    foreach pair $drivers {
        [lindex $pair 0] setPlacementStatus PLACED
    }
    puts "vector bus: [llength $drivers] wires left unbuffered"
}

# The stitching in placement order alternates between flops behind
# different clock gates, such as the weight loader's two entries, and 97%
# of those links needed hold buffers after the tree, against 31% of the
# others (E09). Each chain is therefore put in order again with the flops
# of one gate together inside each 4 um column, the gates in alternating
# order from column to column, so that a column's last gate is the next
# column's first. The tile's own stitching is left as signed off.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc chain_flops {head} {
    set order {}
    set net $head
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || $next in $order} {
            break
        }
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    return $order
}

# The second stage of a synchronizer: the register whose D its first
# stage's output reaches, through inverters and buffers only
proc second_stage {first} {
    set front [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || $inst eq $first} {
                    continue
                }
                if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                    return $inst
                }
                if {[regexp {^(INV|BUF)} [$master getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set front $next
    }
    return ""
}

proc regroup_chains {} {
    global block dbu scan_chains scan_head scan_tail scan_direction sync_first_stage tile_instance
    set column [expr {4 * $dbu}]
    set orders [dict create]
    set total 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set head  [[$block findBTerm [format $scan_head $chain]] getNet]
        set flops [chain_flops $head]
        incr total [llength $flops]

        set keyed {}
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set slot [expr {$x / $column}]
            if {$scan_direction eq "east_to_west"} {
                set slot [expr {1000000 - $slot}]
            }
            lappend keyed [list $inst $slot [clock_group $inst] [expr {$slot % 2 ? -$y : $y}]]
        }
        set order {}
        foreach slot [lsort -integer -unique [lmap entry $keyed {lindex $entry 1}]] {
            set members [lmap entry $keyed {expr {[lindex $entry 1] == $slot ? $entry : [continue]}}]
            set members [lsort -integer -index 3 $members]
            set members [lsort -index 2 [expr {$slot % 2 ? "-decreasing" : "-increasing"}] $members]
            lappend order {*}[lmap entry $members {lindex $entry 0}]
        }
        dict set orders $chain $order
    }

    # A synchronizer's first stage feeds its second stage and nothing else
    # of the crossing's logic, so the chain goes on from it to its second
    # stage: any other successor, or a lockup latch where the chain changes
    # clock, would be a second load on the first stage. The second stage
    # leaves its place, in whatever chain, for the link after the first.
    dict for {chain order} $orders {
        foreach first $order {
            set matched 0
            foreach pattern $sync_first_stage {
                if {[string match $pattern [$first getName]]} {
                    set matched 1
                }
            }
            if {!$matched} {
                continue
            }
            set second [second_stage $first]
            if {$second eq ""} {
                error "no second stage found behind [$first getName]"
            }
            dict for {other members} $orders {
                set index [lsearch -exact $members $second]
                if {$index >= 0} {
                    dict set orders $other [lreplace $members $index $index]
                }
            }
            set members [dict get $orders $chain]
            set index [lsearch -exact $members $first]
            dict set orders $chain [linsert $members [expr {$index + 1}] $second]
            puts "scan: [$second getName] follows [$first getName] in chain $chain"
        }
    }

    set linked 0
    dict for {chain order} $orders {
        set head [[$block findBTerm [format $scan_head $chain]] getNet]
        set tail [subst $scan_tail]

        # Links in the new order, with the tail moved to the new last flop
        foreach inst $order {
            [$inst findITerm SI] disconnect
        }
        $tail disconnect
        [[lindex $order 0] findITerm SI] connect $head
        set previous [lindex $order 0]
        foreach inst [lrange $order 1 end] {
            [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
            set previous $inst
        }
        $tail connect [[$previous findITerm QN] getNet]
        incr linked [llength $order]
    }
    if {$linked != $total} {
        error "$linked flops regrouped of $total"
    }
}

rename source source_file
proc source {file} {
    uplevel 1 [list source_file $file]
    if {$file eq "flow/scan_stitch.tcl"} {
        uplevel 1 regroup_chains
        puts "scan chains regrouped by clock gate"
    }
}

source flow/global_place.tcl
