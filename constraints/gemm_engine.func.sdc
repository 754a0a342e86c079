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
source constraints/gemm_engine.budgets.sdc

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

# ---------------------------------------------------------------------------
# Test inputs
# ---------------------------------------------------------------------------

# Sign-off holds the scan enable and the test mode at their functional 0,
# which also takes the reset synchronizers' bypass out of the timing. The
# timing model of the tile passes no constant from its scan enable input
# to its output, so every tile's scan enable is held at 0 as well.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_case_analysis 0 [get_pins u_tile_*/scan_en_in]
} else {
    # The flow leaves both free, so that the shift paths are timed and
    # repaired as well. They switch only between shift and capture, at the
    # 5 ns shift rate, and the scan enable crosses three tiles' feed-throughs
    # before about 750 ps of setup inside the last tile of a row. Each is
    # launched by clk, bounded by the shift period and has no hold check.
    set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
    set_max_delay $shift_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]

    # The reset pins reach the registers and outputs past the synchronizers
    # only through the bypass that test_mode opens in scan capture, where
    # they change at the shift rate. They are bounded by the shift period,
    # and the port-to-port paths, taken with the pins held still, are not
    # timed.
    set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
    set_false_path -from [get_ports {rst_n presetn test_mode}] -to [all_outputs]

    # The clock tree feeds the accumulator SRAMs 200 ps and the other SRAMs
    # 50 ps ahead of the registers. Placement sees those leads as ideal
    # latencies on their clock pins.
    if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
        set_clock_latency -50  [get_pins {*u_macro/clk *u_macro/rclk *u_macro/wclk}]
        set_clock_latency -200 [get_pins {u_back.u_accum.*u_macro/rclk u_back.u_accum.*u_macro/wclk}]
    }
}
