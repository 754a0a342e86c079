# ---------------------------------------------------------------------------
# gemm_engine.func.sdc : engine top in functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clock_period 833.3
set apb_period   10000

create_clock -name clk  -period $clock_period [get_ports clk]
create_clock -name pclk -period $apb_period   [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------

source constraints/gemm_engine.interface.sdc
