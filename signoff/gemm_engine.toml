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
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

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
lef    = "build/gemm_tile/views/gemm_tile.lef"
gds    = "build/gemm_tile/final.gds"
lib    = { slow = "build/gemm_tile/views/gemm_tile_SS.lib", typical = "build/gemm_tile/views/gemm_tile_TT.lib", fast = "build/gemm_tile/views/gemm_tile_FF.lib" }
report = "build/signoff/gemm_tile/report.json"
