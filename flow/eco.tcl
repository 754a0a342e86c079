# ---------------------------------------------------------------------------
# eco.tcl : extraction and incremental routing of an ECO stage
# ---------------------------------------------------------------------------

set corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl

# ---------------------------------------------------------------------------
# Routed database and its parasitics
# ---------------------------------------------------------------------------

# As in the finish stage, the cuts take the kit's via resistance, since the
# extraction rules hold none, and each corner reads the file for itself,
# before and after the SDC.
proc eco_load {stage} {
    global build design mode corners platform
    load_design $stage
    sta::set_gated_clk_checks_enabled 1

    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/${stage}_eco.spef
    foreach timing_corner $corners {
        read_spef -corner $timing_corner $build/${stage}_eco.spef
    }
    read_sdc constraints/$design.$mode.sdc
    foreach timing_corner $corners {
        read_spef -corner $timing_corner $build/${stage}_eco.spef
    }

    # Masters before the changes, so that only new and resized cells move
    global masters_before
    set masters_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
}

# New and resized cells are legalized with every other cell locked
proc eco_legalize {} {
    global masters_before
    set block [ord::get_db_block]
    set changed 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr changed
        }
    }
    puts "eco: $changed new or resized cells"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc eco_report {label} {
    set setup [sta::format_time [sta::worst_slack_cmd max] 1]
    set tns   [sta::format_time [sta::total_negative_slack_cmd max] 1]
    set hold  [sta::format_time [sta::worst_slack_cmd min] 1]
    set htns  [sta::format_time [sta::total_negative_slack_cmd min] 1]
    puts [format "eco %-12s setup %8s ps  tns %10s ps  hold %8s ps  tns %10s ps  cells %7d" \
        $label $setup $tns $hold $htns [llength [[ord::get_db_block] getInsts]]]
}

# ---------------------------------------------------------------------------
# Legalization and routing
# ---------------------------------------------------------------------------

# New and resized cells are legalized with every other cell locked. The
# nets are then routed again from the start, as in the route stage. An
# incremental global route of the changed nets (global_route
# -start_incremental and -end_incremental) left the detailed router with
# over two million violations in its first pass, against 19,762 in the
# route stage, while a detailed pass on the unchanged routed database kept
# its wires and left 3,030.
proc eco_route {stage} {
    global masters_before build top_routing_layer
    set block [ord::get_db_block]
    eco_legalize
    check_placement -verbose

    # Every wire is laid anew. Keeping the 2,410 clock nets whose pins were
    # unchanged (X07 on R08) left the first detailed pass with 116,747
    # violations, and the router stopped with DRT-0206 on a kept net.
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # Global route as in the route stage, with M8 offered at no capacity
    # so that M7 stays open over the tiles. The detailed router takes its
    # layers when pin access first sets it up, so pin access runs with M7
    # on top: set up with M8 on top, it laid 25 nets' jogs on M8 in R08e's
    # loader corner, where their guides were on M6 (S12).
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    pin_access
    set_routing_layers -signal M2-M8 -clock M4-M8
    set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
    set_global_routing_layer_adjustment M8 1.0
    global_route -allow_congestion -congestion_iterations 20 \
        -congestion_report_file $build/${stage}_congestion.rpt

    # Tile drops along the band and down M7 to the clock bar
    straight_drop_guides

    # This is the last route of the database. Three passes left 1,401
    # violations on R07e, 973 rule markers and 37 shorts at sign-off (S11),
    # so the router runs four more passes here. M8 carries the supply alone.
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    detailed_route \
        -output_drc $build/${stage}_drc.rpt \
        -drc_report_iter_step 10 \
        -droute_end_iter 6 \
        -verbose 1
    puts "eco: [drt::detailed_route_num_drvs] detailed-route violations"

    global_connect
    write_db $build/$stage.odb
}
