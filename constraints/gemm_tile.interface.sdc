# ---------------------------------------------------------------------------
# gemm_tile.interface.sdc : tile variation, drivers and port budgets
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# The timing views are written without a driving cell, because
# write_timing_model would add its delay to every arc.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North inputs
set north_inputs [get_ports {psum_in[*] apsum_in[*] wt_data_in[*] wt_valid_in wt_bank_in wt_hops_in[*]}]
set_input_delay {*}$outside -max 150 $north_inputs

# The northern neighbour's clock pin may lead ours by 20 ps of pin skew and
# 5% of the 300 ps of engine tree that the two branches do not share.
set_input_delay {*}$outside -min -50 $north_inputs

# West inputs
set west_inputs [get_ports {act_in[*] act_valid_in[*] act_bank_in[*] adp_in[*] scan_in[*]}]
set_input_delay {*}$outside -max 150 $west_inputs

# The western neighbour's clock pin may lead ours by the 20 ps of pin skew.
set_input_delay {*}$outside -min -20 $west_inputs

# Outputs
set outputs [get_ports {act_out[*] act_valid_out[*] act_bank_out[*] adp_out[*] scan_out[*]
                        psum_out[*] apsum_out[*] wt_data_out[*] wt_valid_out wt_bank_out wt_hops_out[*]}]
set_output_delay {*}$outside -max 150 $outputs
set_output_delay {*}$outside -min 0   $outputs

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# The scan enable passes through every tile of a row to the next one, so
# the feed-through gets a budget of its own.
set_max_delay 150 -from [get_ports scan_en_in] -to [get_ports scan_en_out]

# The scan enable is static in functional use. It is launched by clk only
# so that its endpoints count as constrained, keeps a bound of one period
# to the scan flops and clock gates, and has no hold check. Its delay stays
# on the clock's edge rather than on the mean arrival, because both bounds
# run pin to pin and a reference pin would take the tree's latency out of
# them.
set_input_delay 0 -clock clk [get_ports scan_en_in]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports scan_en_in]
set_false_path -hold -from [get_ports scan_en_in]
