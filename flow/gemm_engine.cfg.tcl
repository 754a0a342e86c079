# ---------------------------------------------------------------------------
# gemm_engine.cfg.tcl : flow settings of the engine top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The tiles are hardened blocks and the SRAMs are macros, so both stay
# black boxes, read from their Liberty views. The tile's view thereby
# checks the top's instances against the placed tile's ports.
set tile_views        [file join [file dirname $::env(BUILD_DIR)] gemm_tile views]
set rtl_files         [concat rtl/gemm_engine.v [lsort [glob -nocomplain rtl/top/*.v]] [lsort [glob -nocomplain rtl/lib/*.v]]]
set black_boxes       {}
set synth_macro_libs  [list \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
    $tile_views/gemm_tile_SS.lib]
set macro_libs        $synth_macro_libs
set macro_lefs        [list \
    $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
    $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
    $tile_views/gemm_tile.lef]
set macro_names       {fakeregfile_64x64 fakeram_256x128 gemm_tile}

# CI synthesizes the engine before any tile is built, so the tile is then a
# black box taken from its RTL ports.
if {[info exists ::env(TILE_STUB)]} {
    set black_boxes      [list rtl/tile/gemm_tile.v]
    set synth_macro_libs [lrange $synth_macro_libs 0 1]
}

# ABC sees no SRAM access time, and the paths that leave an SRAM have about
# 540 ps of the period for logic. Its delay target is set to that.
set synth_vts         {LVT SLVT}
set abc_delay_ps      500

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Tiles sit on the grid of sites, rows and every routing layer's tracks, as
# in the tile's own floorplan, so that each copy's pins land on the engine's
# tracks. The spine is the only channel between tiles.
set core_margin        0.270
set width_step         1.728
set height_step        8.640
set spine_width        8.640
set edge_channel       4.320
set macro_halo         2.000

# The north band is the only horizontal path over the array's north half.
# About 600 nets run along it (weight load and bus entry). Its west end also
# holds the weight loader's 1,046 entry registers with their hold buffers,
# which at 21.6 um filled that corner past 70% and left it most of the
# detailed router's violations, so it is 30.24 um tall.
set north_band_height  30.240

# The logic of each band is sized at this density, counting about five hold
# buffers in front of every SRAM input.
set band_utilization        0.55
set hold_buffer_master      HB1xp67_ASAP7_75t_L
set hold_buffers_per_input  5

# Registers of each band by name, first match wins. Registers named after a
# net of the top take the band of the module that drives that net, and
# logic goes with the registers it feeds.
set band_registers {
    north  {u_front.u_loader.* col_wt_* u_vector_bus.north_*}
    south  {u_back.* u_vector_bus.* vb_out_* res_* drain_* u_config.* apb_* shift_table*}
    west   {*}
}

# Registers placed by script. The bus's first stage stays in the north band
# under the bus pins, its second above the accumulators at the foot of the
# spine and its third beside the output pins. The pass control sits beside
# the token pins, whose 375 ps budget leaves no room for a long wire, and
# the core reset synchronizer, which gates act_ready and wl_tready, with it.
set placed_registers {
    bus_entry     {u_vector_bus.north_*}
    bus_middle    {u_vector_bus.south_*}
    bus_exit      {vb_out_*}
    pass_control  {u_front.u_pass_ctrl.* status_passes* job_tokens* u_core_reset.*}
}

# Macros by master and instance name
set tile_master            gemm_tile
set tile_instance          {u_tile_r%dc%d}
set down_macros            {fakeregfile_64x64 {u_front.u_feeder.g_lane\[(\d+)\].u_dp.u_macro}}
set accumulator_macros     {fakeregfile_64x64 {u_back.u_accum.g_acc\[(\d+)\].u_acc.u_macro}}
set up_macros              {fakeram_256x128 {u_back\..*u_up\.u_macro()}}

# Bounds held by the floorplan check. The engine's utilization counts its
# own cells and SRAMs against the core less the tiles.
set target_utilization     0.45
set utilization_tolerance  15.0
set max_channel            10.0

# Edge of each port, first match wins, and the bus pins that share a track
set pin_sides {
    act_*          west    wl_*           west    rst_n          west
    vb_in_*        north
    vb_out_*       south   res_*          south   clk            south
    scan_en        east    scan_in*       east    scan_out*      east
    apb_*          east    pclk           east    presetn        east
    test_mode      east
}
set pin_twins {
    vb_in_valid    vb_out_valid
    vb_in_data*    vb_out_data*
}

# West and east pins on M4, north and south pins on M5
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_length            0.240

set clock_port            clk

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# The bands keep the tile's M5 and M6 straps. M7 runs over everything and
# reaches the tiles' M6 supply straps, and M8 and M9 carry power alone.
set m5_strap  {strap_width 0.120 strap_spacing 0.072 strap_pitch 5.400 strap_offset 0.300}
set m6_strap  {strap_width 0.288 strap_spacing 0.096 strap_pitch 5.400 strap_offset 0.513}

set pdn_pin_layer   M9

# The M6 to M7 and M8 to M9 vias take a cut pitch, since the default arrays
# break the via spacing rules of the kit's deck. The SRAMs draw about 8 mW
# each, three quarters of the engine's power, so M8 and M9 stand every
# 5.4 um and each SRAM gets M7 straps of its own down to its M6 straps.
# With M8 and M9 at 21.6 um and no M7 over the SRAMs the drop was 3.1%.
set pdn_top_straps {
    M7  0.544  0.512  10.656  2.000  M6  {-cut_pitch {0.34 0.08}}
    M8  1.600  1.100  5.400   1.000  M7  {}
    M9  1.600  1.100  5.400   1.000  M8  {-cut_pitch 0.114}
}
set macro_grids {
    {fakeregfile_64x64 fakeram_256x128}  {M5 0.120 0.072 2.700 0.600 M7 0.544 0.512 4.180 0.800}
        {M4 M5 {} M5 M6 {} M6 M7 {-cut_pitch {0.34 0.08}} M7 M8 {}}
    {gemm_tile}                          {}
        {M6 M7 {-cut_pitch {0.34 0.08}}}
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density     0.60
set top_routing_layer M7

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chain n enters at scan_in[n] on the east edge, passes through the top's
# registers and enters tile row n/4 at chain n%4 of tile column 0.
set scan_enable_port  scan_en
set scan_enable_feed  ""
set scan_chains       16
set scan_direction    east_to_west
set scan_head         {scan_in[%d]}
set scan_tail         {[[$block findInst [format $tile_instance [expr {$chain / 4}] 0]] findITerm "scan_in\[[expr {$chain % 4}]\]"]}
set sync_first_stage  {*.first_stage*}
