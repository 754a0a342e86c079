# ---------------------------------------------------------------------------
# gemm_engine.interface.sdc : engine variation, drivers and port budgets
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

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
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# Activations, west
set_input_delay  {*}$core -max 375 [get_ports {act_valid act_data[*] act_slot[*] act_last act_final}]
set_input_delay  {*}$core -min 0   [get_ports {act_valid act_data[*] act_slot[*] act_last act_final}]
set_output_delay {*}$core -max 375 [get_ports act_ready]
set_output_delay {*}$core -min 0   [get_ports act_ready]

# Weight load, west
set_input_delay  {*}$core -max 415 [get_ports {wl_tvalid wl_tdata[*] wl_tlast wl_tdest[*] wl_tuser[*]}]
set_input_delay  {*}$core -min 0   [get_ports {wl_tvalid wl_tdata[*] wl_tlast wl_tdest[*] wl_tuser[*]}]
set_output_delay {*}$core -max 415 [get_ports wl_tready]
set_output_delay {*}$core -min 0   [get_ports wl_tready]

# Results, south
set_input_delay  {*}$core -max 335 [get_ports res_tready]
set_input_delay  {*}$core -min 0   [get_ports res_tready]
set_output_delay {*}$core -max 335 [get_ports {res_tvalid res_tdata[*] res_tlast}]
set_output_delay {*}$core -min 0   [get_ports {res_tvalid res_tdata[*] res_tlast}]

# Vector bus, north to south
set_input_delay  {*}$core -max 300 [get_ports {vb_in_valid vb_in_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {vb_in_valid vb_in_data[*]}]
set_output_delay {*}$core -max 300 [get_ports {vb_out_valid vb_out_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {vb_out_valid vb_out_data[*]}]

# APB, east, on pclk
set_input_delay  {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains, east
set_input_delay  {*}$core -max 300 [get_ports scan_in[*]]
set_input_delay  {*}$core -min 0   [get_ports scan_in[*]]
set_output_delay {*}$core -max 300 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0   [get_ports scan_out[*]]

# ---------------------------------------------------------------------------
# Resets and static inputs
# ---------------------------------------------------------------------------

# Launched by the clock they are synchronized to, so that every endpoint
# counts as constrained. The bounds and hold exceptions follow.
set_input_delay {*}$core 0 [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$apb  0 [get_ports presetn]

# The resets enter through synchronizers and the test inputs are static in
# functional use. Each keeps a bound of one core period and no hold check.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n presetn test_mode scan_en}]
set_false_path -hold -from [get_ports {rst_n presetn test_mode scan_en}]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# clk and pclk are asynchronous. Every crossing enters a synchronizer or a
# held register, so its delay is bounded by one core period and it has no
# hold check.
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
