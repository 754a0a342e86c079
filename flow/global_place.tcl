# ---------------------------------------------------------------------------
# global_place.tcl : global placement, scan stitching and design repair
# ---------------------------------------------------------------------------

source flow/setup.tcl
load_design pdn

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# The scan enable's feed-through to the next tile keeps its two port
# buffers, and the scan flops and clock gates get a tree of their own, so
# the feed-through does not wait for the end of that tree.
if {$scan_enable_feed ne ""} {
    set feed_buffer [[[[$block findBTerm $scan_enable_feed] getNet] getFirstOutput] getInst]
    set enable [[$feed_buffer findITerm A] getNet]
    set tree [odb::dbNet_create $block scan_enable_tree]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] scan_enable_root]
    [$root findITerm A] connect $enable
    [$root findITerm Y] connect $tree
    foreach iterm [$enable getITerms] {
        if {[$iterm getInst] ne $feed_buffer && [$iterm getInst] ne $root} {
            $iterm disconnect
            $iterm connect $tree
        }
    }
    set_dont_touch [get_nets [$enable getName]]
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement \
    -density $place_density \
    -timing_driven \
    -routability_driven \
    -pad_left 1 \
    -pad_right 1

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Port buffers and design repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

set_max_fanout 24 [current_design]
repair_design

global_connect
report_stage global_place
write_db $build/global_place.odb
