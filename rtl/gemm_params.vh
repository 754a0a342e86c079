// ---------------------------------------------------------------------------
// gemm_params.vh : array sizes shared by tile and engine
// ---------------------------------------------------------------------------
// Included inside module bodies, because a hardened tile takes no overrides.

// Array shape
localparam COLS        = 8;
localparam TILE_ROWS   = 4;
localparam TILE_COLS   = 4;
localparam RANKS       = 4;
localparam K_ROWS      = TILE_ROWS * 4;
localparam OUTPUTS     = TILE_COLS * COLS;

// Data widths
localparam PSUM_W      = 24;
localparam ACC_W       = 32;

// Scan chains through each tile, west to east
localparam TILE_CHAINS = 4;
localparam SCAN_CHAINS = TILE_ROWS * TILE_CHAINS;
