# ---------------------------------------------------------------------------
# gemm_engine.shift.sdc : engine top in scan shift
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clock_period 5000
set apb_period   5000

# The tester drives clk and pclk from one shift clock, so the chains' steps
# between the two domains keep their setup and hold checks.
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
# are timed and the resets come straight from their pins. The timing model
# of the tile passes no constant from its scan enable input to its output,
# so every tile's scan enable is held high as well.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins u_tile_*/scan_en_in]

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------

source constraints/gemm_engine.interface.sdc

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# The tester drives and samples the other ports at the shift rate, and the
# specification gives them no budget in this mode. Each is launched or
# captured at the mean clock arrival.
set core_inputs  [get_ports {act_valid act_data[*] act_slot[*] act_last act_final
                             wl_tvalid wl_tdata[*] wl_tlast wl_tdest[*] wl_tuser[*]
                             res_tready vb_in_valid vb_in_data[*]}]
set core_outputs [get_ports {act_ready wl_tready res_tvalid res_tdata[*] res_tlast
                             vb_out_valid vb_out_data[*]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$core 0 $core_inputs
set_output_delay {*}$core 0 $core_outputs
set_input_delay  {*}$apb  0 $apb_inputs
set_output_delay {*}$apb  0 $apb_outputs

# Every one of these ports is bounded by one shift period.
set_max_delay $shift_period -from [concat $core_inputs $apb_inputs]
set_max_delay $shift_period -to   [concat $core_outputs $apb_outputs]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# In shift every scan flop takes SI, but the D pins keep their checks, and
# the functional crossings from pclk to clk end on 18 of them: the request
# and APB reset synchronizers' first stages and the access registers that
# load the held request. What they capture in shift is overwritten by SI,
# so those D pins have no hold check against pclk. The chains' own steps
# between the clocks end on SI pins and keep theirs, through their lockup
# latches.
set crossing_registers [get_cells {u_config.u_regs.access_* u_config.u_regs.u_request_sync.first_stage* u_config.u_regs.u_apb_reset_sync.first_stage*}]
set_false_path -hold -from [get_clocks pclk] -to [get_pins -of_objects $crossing_registers -filter "direction == input && lib_pin_name == D"]
