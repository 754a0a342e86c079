# ---------------------------------------------------------------------------
# gemm_engine.shift.sdc : engine top in scan shift
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clock_period 5000
set apb_period   5000

create_clock -name clk  -period $clock_period [get_ports clk]
create_clock -name pclk -period $apb_period   [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

# Shift holds the scan enable and the test mode high, so only the chains
# are timed and the resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------

source constraints/gemm_engine.interface.sdc
