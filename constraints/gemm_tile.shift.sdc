# ---------------------------------------------------------------------------
# gemm_tile.shift.sdc : array tile in scan shift
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set clock_period 5000

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

# Shift holds the scan enable high, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en_in]

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------

source constraints/gemm_tile.interface.sdc

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# The specification gives the tile's ports no budget in shift, where they
# run at the shift rate. Each keeps the delays of its functional budget and
# is bounded by one shift period.
set_max_delay $clock_period -from [get_ports {act_in[*] act_valid_in[*] act_bank_in[*] adp_in[*] scan_in[*]
                                              psum_in[*] apsum_in[*] wt_data_in[*] wt_valid_in wt_bank_in wt_hops_in[*]}]
set_max_delay $clock_period -to   [get_ports {act_out[*] act_valid_out[*] act_bank_out[*] adp_out[*] scan_out[*]
                                              psum_out[*] apsum_out[*] wt_data_out[*] wt_valid_out wt_bank_out wt_hops_out[*]}]
