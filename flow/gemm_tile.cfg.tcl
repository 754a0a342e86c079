# ---------------------------------------------------------------------------
# gemm_tile.cfg.tcl : flow settings of the array tile
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set rtl_files         [concat [lsort [glob -nocomplain rtl/tile/*.v]] [lsort [glob -nocomplain rtl/lib/*.v]]]
set black_boxes       {}
set synth_macro_libs  {}
set macro_libs        {}
set macro_lefs        {}
set macro_names       {}

# RVT in the mapping gave slow MAC paths, and a tighter target with all
# three flavours gave too many SLVT cells.
set synth_vts         {LVT SLVT}
set abc_delay_ps      600

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Tiles abut in the engine, so the die stays on a common grid of the cell
# sites and every routing layer's tracks. The core keeps one row clear at
# the north and south edges, where pdngen drops the vias of a rail that
# straddles the die's edge.
set target_utilization  0.60
set core_margin         0.270
set width_step          1.728
set height_step         8.640

# Bounds held by the floorplan check
set utilization_tolerance  5.0
set max_channel            10.0

# Edge of each port, first match wins, and the pin twins across the tile
set pin_sides {
    clk            inside
    act_in*        west    act_valid_in*  west    act_bank_in*   west
    adp_in*        west    scan_en_in     west    scan_in*       west
    act_out*       east    act_valid_out* east    act_bank_out*  east
    adp_out*       east    scan_en_out    east    scan_out*      east
    psum_in*       north   apsum_in*      north   wt_*_in*       north
    psum_out*      south   apsum_out*     south   wt_*_out*      south
}
set pin_twins {
    act_in*        act_out*
    act_valid_in*  act_valid_out*
    act_bank_in*   act_bank_out*
    adp_in*        adp_out*
    scan_en_in     scan_en_out
    scan_in*       scan_out*
    psum_in*       psum_out*
    apsum_in*      apsum_out*
    wt_data_in*    wt_data_out*
    wt_valid_in    wt_valid_out
    wt_bank_in     wt_bank_out
    wt_hops_in*    wt_hops_out*
}

# West and east pins on M4, north and south pins on M5
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_length            0.240

# Clock bar on M6, reached from M7 above the tile
set clock_port        clk
set clock_bar_layer   M6
set clock_bar_length  1.024

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Strap pairs, VDD then VSS, from the core's lower left corner. The pin
# placement keeps signal pins and the clock bar clear of them.
set m5_strap  {strap_width 0.120 strap_spacing 0.072 strap_pitch 5.400 strap_offset 0.300}
set m6_strap  {strap_width 0.288 strap_spacing 0.096 strap_pitch 5.400 strap_offset 0.513}

set pdn_pin_layer   M6
set pdn_top_straps  {}
set macro_grids     {}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density     0.70
set top_routing_layer M6

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chain n runs west to east from scan_in[n] to scan_out[n].
set scan_enable_port  scan_en_in
set scan_enable_feed  scan_en_out
set scan_chains       4
set scan_direction    west_to_east
set scan_head         {scan_in[%d]}
set scan_tail         {[$block findBTerm "scan_out\[$chain\]"]}
set sync_first_stage  {}
