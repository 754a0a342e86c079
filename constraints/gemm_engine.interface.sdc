# ---------------------------------------------------------------------------
# gemm_engine.interface.sdc : engine variation, drivers, loads and resets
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
# Clock arrival
# ---------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Launched by the clock they are synchronized to, so that every endpoint
# counts as constrained. Each enters through a synchronizer and keeps a
# bound of one core period and no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb  0 [get_ports presetn]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The chains shift at 5 ns, carry nothing in functional use and have no
# budget in the specification. Each scan pin is launched or captured at the
# mean clock arrival and bounded by one shift period.
set shift_period 5000
set_input_delay  {*}$core 0 [get_ports scan_in[*]]
set_output_delay {*}$core 0 [get_ports scan_out[*]]
set_max_delay $shift_period -from [get_ports scan_in[*]]
set_max_delay $shift_period -to   [get_ports scan_out[*]]
