# ---------------------------------------------------------------------------
# gemm_engine.budgets.sdc : engine port budgets in functional mode
# ---------------------------------------------------------------------------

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
