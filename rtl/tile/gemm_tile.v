// ---------------------------------------------------------------------------
// gemm_tile.v : hardened 4-row array tile
// ---------------------------------------------------------------------------

module gemm_tile (
    clk,
    act_in,
    act_out,
    act_valid_in,
    act_valid_out,
    act_bank_in,
    act_bank_out,
    adp_in,
    adp_out,
    scan_en_in,
    scan_en_out,
    scan_in,
    scan_out,
    psum_in,
    psum_out,
    apsum_in,
    apsum_out,
    wt_data_in,
    wt_data_out,
    wt_valid_in,
    wt_valid_out,
    wt_bank_in,
    wt_bank_out,
    wt_hops_in,
    wt_hops_out
);

    `include "gemm_params.vh"

    localparam ROWS      = K_ROWS / TILE_ROWS;
    localparam ADAPTER_W = 8 * RANKS;
    localparam ROW_SUM_W = PSUM_W * COLS;
    localparam BEAT_W    = 16 * COLS;

    input                        clk;

    // West and east edges
    input  [8*ROWS-1:0]          act_in;
    output [8*ROWS-1:0]          act_out;
    input  [ROWS-1:0]            act_valid_in;
    output [ROWS-1:0]            act_valid_out;
    input  [ROWS-1:0]            act_bank_in;
    output [ROWS-1:0]            act_bank_out;
    input  [ADAPTER_W*ROWS-1:0]  adp_in;
    output [ADAPTER_W*ROWS-1:0]  adp_out;
    input                        scan_en_in;
    output                       scan_en_out;
    input  [TILE_CHAINS-1:0]     scan_in;
    output [TILE_CHAINS-1:0]     scan_out;

    // North and south edges
    input  [ROW_SUM_W-1:0]       psum_in;
    output [ROW_SUM_W-1:0]       psum_out;
    input  [PSUM_W-1:0]          apsum_in;
    output [PSUM_W-1:0]          apsum_out;
    input  [BEAT_W-1:0]          wt_data_in;
    output [BEAT_W-1:0]          wt_data_out;
    input                        wt_valid_in;
    output                       wt_valid_out;
    input                        wt_bank_in;
    output                       wt_bank_out;
    input  [2:0]                 wt_hops_in;
    output [2:0]                 wt_hops_out;

    // -----------------------------------------------------------------------
    // Scan
    // -----------------------------------------------------------------------

    // The flow stitches the chains into this netlist, so the RTL leaves
    // scan_in open and ties scan_out low.
    assign scan_en_out = scan_en_in;
    assign scan_out    = {TILE_CHAINS{1'b0}};

    // -----------------------------------------------------------------------
    // Weight conveyor
    // -----------------------------------------------------------------------

    wire [BEAT_W-1:0] data_a;
    wire [BEAT_W-1:0] data_b;
    wire [1:0]        bank_clk_a;
    wire [1:0]        bank_clk_b;

    tile_conveyor u_conveyor (
        .clk          (clk),
        .test_enable  (scan_en_in),
        .wt_data_in   (wt_data_in),
        .wt_valid_in  (wt_valid_in),
        .wt_bank_in   (wt_bank_in),
        .wt_hops_in   (wt_hops_in),
        .wt_data_out  (wt_data_out),
        .wt_valid_out (wt_valid_out),
        .wt_bank_out  (wt_bank_out),
        .wt_hops_out  (wt_hops_out),
        .data_a       (data_a),
        .data_b       (data_b),
        .bank_clk_a   (bank_clk_a),
        .bank_clk_b   (bank_clk_b)
    );

    // Stage A feeds rows 0 and 1, stage B rows 2 and 3, low half first
    wire [2*BEAT_W-1:0] row_weights;
    wire [3:0]          row_bank_clks;

    assign row_weights   = {data_b, data_a};
    assign row_bank_clks = {bank_clk_b, bank_clk_a};

    // -----------------------------------------------------------------------
    // K-rows
    // -----------------------------------------------------------------------

    wire [ROW_SUM_W*(ROWS+1)-1:0] psum_chain;
    wire [PSUM_W*(ROWS+1)-1:0]    apsum_chain;

    // psum_in and apsum_in feed row 0's stage-2 adders directly. They are the
    // only inputs with logic before their first flop, and their paths start
    // at the sum registers of the tile above.
    assign psum_chain[ROW_SUM_W-1:0] = psum_in;
    assign apsum_chain[PSUM_W-1:0]   = apsum_in;

    genvar i;

    generate
        for (i = 0; i < ROWS; i = i + 1) begin : g_row
            tile_row u_row (
                .clk           (clk),
                .test_enable   (scan_en_in),
                .act_in        (act_in[8*i +: 8]),
                .act_valid_in  (act_valid_in[i]),
                .act_bank_in   (act_bank_in[i]),
                .adp_in        (adp_in[ADAPTER_W*i +: ADAPTER_W]),
                .act_out       (act_out[8*i +: 8]),
                .act_valid_out (act_valid_out[i]),
                .act_bank_out  (act_bank_out[i]),
                .adp_out       (adp_out[ADAPTER_W*i +: ADAPTER_W]),
                .bank0_clk     (row_bank_clks[2*(i/2)]),
                .bank1_clk     (row_bank_clks[2*(i/2)+1]),
                .weight_data   (row_weights[8*COLS*i +: 8*COLS]),
                .psum_in       (psum_chain[ROW_SUM_W*i +: ROW_SUM_W]),
                .apsum_in      (apsum_chain[PSUM_W*i +: PSUM_W]),
                .psum_out      (psum_chain[ROW_SUM_W*(i+1) +: ROW_SUM_W]),
                .apsum_out     (apsum_chain[PSUM_W*(i+1) +: PSUM_W])
            );
        end
    endgenerate

    assign psum_out  = psum_chain[ROW_SUM_W*ROWS +: ROW_SUM_W];
    assign apsum_out = apsum_chain[PSUM_W*ROWS +: PSUM_W];

endmodule
