# ---------------------------------------------------------------------------
# gemm_tile.toml : sign-off configuration of the hardened tile
# ---------------------------------------------------------------------------

include = "signoff/gemm_tile.limits.toml"
design  = "designs/gemm_tile.json"

[files]
synth = "build/gemm_tile/synth.v"
odb   = "build/gemm_tile/final.odb"
gds   = "build/gemm_tile/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gemm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gemm_tile.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every neighbour drives a tile input from a flip-flop through buffers and
# takes a tile output into a flip-flop through at most one gate.
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en_in = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------------------
# Macro models
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
