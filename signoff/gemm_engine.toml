# ---------------------------------------------------------------------------
# gemm_engine.toml : sign-off configuration of the engine top
# ---------------------------------------------------------------------------

include  = "signoff/gemm_engine.limits.toml"
design   = "designs/gemm_engine.json"
patience = 4

[files]
synth = "build/gemm_engine/synth.v"
odb   = "build/gemm_engine/final.odb"
gds   = "build/gemm_engine/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gemm_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gemm_engine.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# Scan data ports change at the shift rate and keep a budget of their own in
# both modes.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# The shift mode keeps the functional budgets of the data interfaces.

[[timing.port]]
name      = "act_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0
optional  = true

[[timing.port]]
name      = "wl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0
optional  = true

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.335]
output_ns = [0.0, 0.335]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0
optional  = true

[[timing.port]]
name      = "vb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0
optional  = true

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0
optional  = true

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_tile_r*c0/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, so each chain reaches tile column 0 through the engine's own scan flops and not straight from its scan_in port; a tile reads scan_in only while its scan_en_in is 1"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
          "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
          "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
          "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the bridge takes an access in its setup phase on apb_psel, addresses are word aligned, and no register field is wider than 5 bits (interface section 9)"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[17]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]",
          "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits that are 0 in the ID value and unused in every other register, which read as 0 (interface section 9)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and pclk registers, open while the launching clock is low, added by the clock tree stage"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name   = "gemm_tile"
lef    = "build/gemm_tile/views/gemm_tile_route.lef"   # the abstract with the tile's M6 in detail, which the closing ECO routes against
gds    = "build/gemm_tile/final.gds"
lib    = { slow = "build/gemm_tile/views/gemm_tile_SS.lib", typical = "build/gemm_tile/views/gemm_tile_TT.lib", fast = "build/gemm_tile/views/gemm_tile_FF.lib" }
report = "build/signoff/gemm_tile/report.json"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.first_stage"]
modes  = ["func"]
reason = "core reset pin into its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_config.u_apb_reset.u_sync.first_stage"]
modes  = ["func"]
reason = "APB reset pin into its two-stage synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.request_toggle", "u_config.acknowledge_toggle", "u_config.apb_reset_state", "u_config.core_reset_state"]
reason = "the bridge's request and acknowledge toggles and each domain's reset state, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config.request_address", "u_config.request_write", "u_config.request_write_data"]
reason = "held in pclk registers from the request toggle to the acknowledge, and loaded on clk when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_config.response_data", "u_config.response_error"]
reason = "held in clk registers from the acknowledge to the next request, and loaded on pclk when the synchronized acknowledge matches the request"
