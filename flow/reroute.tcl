# ---------------------------------------------------------------------------
# reroute.tcl : nets to route again after repairs on a routed database
# ---------------------------------------------------------------------------

# The fix and mend stages repair a routed database, give the nets that the
# repairs touched a new global route, keep the other nets' guides and lay
# every wire again.

# A net's pins, sorted
proc net_pins {net} {
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# Each net's pins and each cell's place before the repairs, then the saved
# guides as the global route of every net and the file's parasitics for
# the nets that do not change (placement's estimate for those that do)
proc reroute_start {spef} {
    global pins_before places_before corners top_routing_layer
    set block [ord::get_db_block]
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }
    set places_before [dict create]
    foreach inst [$block getInsts] {
        dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
    global_route -start_incremental
    estimate_parasitics -placement
    foreach timing_corner $corners {
        read_spef -corner $timing_corner $spef
    }
}

# The cells that are new, resized or moved since reroute_start
proc reroute_moved {} {
    global places_before masters_before
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name] ||
            [dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]] ||
            [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            lappend moved $inst
        }
    }
    return $moved
}

# The nets of the cells in moved and the nets whose pins changed, by name
proc reroute_nets {moved} {
    global pins_before
    set rerouted [dict create]
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
            dict set rerouted $name $net
        }
    }
    return $rerouted
}

# Takes the wires off the nets in a dict from names to nets; returns how
# many had one
proc reroute_destroy {nets} {
    set destroyed 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Takes every signal wire off, so that the detailed router lays them all
# again on their guides
proc reroute_all {} {
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
