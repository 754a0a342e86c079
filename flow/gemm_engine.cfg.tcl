# ---------------------------------------------------------------------------
# gemm_engine.cfg.tcl : flow settings of the engine top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The tiles are hardened blocks and the SRAMs are macros, so both stay
# black boxes here.
set rtl_files         [concat rtl/gemm_engine.v [lsort [glob -nocomplain rtl/top/*.v]] [lsort [glob -nocomplain rtl/lib/*.v]]]
set black_boxes       {rtl/tile/gemm_tile.v}
set synth_macro_libs  [list \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]
set macro_libs        [concat $synth_macro_libs [list build/gemm_tile/views/gemm_tile_SS.lib]]
set macro_lefs        [list \
    $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
    $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
    build/gemm_tile/views/gemm_tile.lef]
set macro_names       {fakeregfile_64x64 fakeram_256x128 gemm_tile}

set synth_vts         {LVT SLVT}
set abc_delay_ps      600
