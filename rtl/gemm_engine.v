// ---------------------------------------------------------------------------
// gemm_engine.v : engine top with 16 hardened tiles
// ---------------------------------------------------------------------------

module gemm_engine (
    // Clocks, resets and test
    input          clk,
    input          rst_n,
    input          pclk,
    input          presetn,
    input          test_mode,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out,

    // Activations
    input          act_valid,
    output         act_ready,
    input  [127:0] act_data,
    input  [4:0]   act_slot,
    input          act_last,
    input          act_final,

    // Weight load
    input          wl_tvalid,
    output         wl_tready,
    input  [511:0] wl_tdata,
    input          wl_tlast,
    input  [1:0]   wl_tdest,
    input  [7:0]   wl_tuser,

    // Results
    output         res_tvalid,
    input          res_tready,
    output [255:0] res_tdata,
    output         res_tlast,

    // Vector bus
    input          vb_in_valid,
    input  [511:0] vb_in_data,
    output         vb_out_valid,
    output [511:0] vb_out_data,

    // APB
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr
);

    `include "gemm_params.vh"

    localparam ROW_PSUM_W = PSUM_W * COLS;
    localparam WT_W       = 16 * COLS;

    // -----------------------------------------------------------------------
    // Core reset
    // -----------------------------------------------------------------------

    // The handshake outputs fall with the synchronizer's output, and the
    // core's reset tree follows one cycle later from a fanout register.
    wire core_reset;
    wire port_reset;

    reset_sync_ports u_core_reset (
        .clk        (clk),
        .reset_n    (rst_n),
        .test_mode  (test_mode),
        .port_reset (port_reset),
        .reset      (core_reset)
    );

    // -----------------------------------------------------------------------
    // Front end: activations, weight load and pass control
    // -----------------------------------------------------------------------

    wire [TILE_ROWS*32-1:0]       row_act;
    wire [TILE_ROWS*4-1:0]        row_valid;
    wire [TILE_ROWS*4-1:0]        row_bank;
    wire [TILE_ROWS*128-1:0]      row_adp;

    wire [TILE_COLS*WT_W-1:0]     col_wt_data;
    wire [TILE_COLS-1:0]          col_wt_valid;
    wire [TILE_COLS-1:0]          col_wt_bank;
    wire [TILE_COLS*3-1:0]        col_wt_hops;

    wire                          tok_valid;
    wire [5:0]                    tok_index;
    wire                          tok_first;
    wire [4:0]                    tok_slot;
    wire                          job_end;
    wire [6:0]                    job_tokens;

    wire                          drain_read_done;
    wire                          drain_done;
    wire                          drain_active;

    wire                          up_write_valid;
    wire                          up_write_ready;
    wire [7:0]                    up_write_address;
    wire [127:0]                  up_write_data;

    wire                          len_mismatch_event;
    wire                          bad_dest_event;
    wire                          job_active;
    wire [6:0]                    status_tokens;
    wire [15:0]                   status_passes;

    gemm_front u_front (
        .clk                (clk),
        .reset              (core_reset),
        .port_reset         (port_reset),
        .scan_en            (scan_en),
        .act_valid          (act_valid),
        .act_ready          (act_ready),
        .act_data           (act_data),
        .act_slot           (act_slot),
        .act_last           (act_last),
        .act_final          (act_final),
        .wl_tvalid          (wl_tvalid),
        .wl_tready          (wl_tready),
        .wl_tdata           (wl_tdata),
        .wl_tlast           (wl_tlast),
        .wl_tdest           (wl_tdest),
        .wl_tuser           (wl_tuser),
        .row_act            (row_act),
        .row_valid          (row_valid),
        .row_bank           (row_bank),
        .row_adp            (row_adp),
        .col_wt_data        (col_wt_data),
        .col_wt_valid       (col_wt_valid),
        .col_wt_bank        (col_wt_bank),
        .col_wt_hops        (col_wt_hops),
        .tok_valid          (tok_valid),
        .tok_index          (tok_index),
        .tok_first          (tok_first),
        .tok_slot           (tok_slot),
        .job_end            (job_end),
        .job_tokens         (job_tokens),
        .drain_read_done    (drain_read_done),
        .drain_done         (drain_done),
        .up_write_valid     (up_write_valid),
        .up_write_ready     (up_write_ready),
        .up_write_address   (up_write_address),
        .up_write_data      (up_write_data),
        .len_mismatch_event (len_mismatch_event),
        .bad_dest_event     (bad_dest_event),
        .job_active         (job_active),
        .status_tokens      (status_tokens),
        .status_passes      (status_passes)
    );

    // -----------------------------------------------------------------------
    // Tile array
    // -----------------------------------------------------------------------

    // Nets between tiles, indexed by the tile that drives them
    wire [PSUM_W*COLS-1:0] psum      [0:TILE_ROWS][0:TILE_COLS-1];
    wire [PSUM_W-1:0]      apsum     [0:TILE_ROWS][0:TILE_COLS-1];
    wire [WT_W-1:0]        wt_data   [0:TILE_ROWS][0:TILE_COLS-1];
    wire                   wt_valid  [0:TILE_ROWS][0:TILE_COLS-1];
    wire                   wt_bank   [0:TILE_ROWS][0:TILE_COLS-1];
    wire [2:0]             wt_hops   [0:TILE_ROWS][0:TILE_COLS-1];
    wire [31:0]            act       [0:TILE_ROWS-1][0:TILE_COLS];
    wire [3:0]             act_vld   [0:TILE_ROWS-1][0:TILE_COLS];
    wire [3:0]             act_bnk   [0:TILE_ROWS-1][0:TILE_COLS];
    wire [127:0]           adp       [0:TILE_ROWS-1][0:TILE_COLS];
    wire                   scan_en_w [0:TILE_ROWS-1][0:TILE_COLS];
    wire [TILE_CHAINS-1:0] chain     [0:TILE_ROWS-1][0:TILE_COLS];

    wire [TILE_COLS*ROW_PSUM_W-1:0] col_psum;
    wire [TILE_COLS*PSUM_W-1:0]     col_apsum;

    genvar r;
    genvar c;

    generate
        for (c = 0; c < TILE_COLS; c = c + 1) begin : g_north
            assign psum[0][c]     = {ROW_PSUM_W{1'b0}};
            assign apsum[0][c]    = {PSUM_W{1'b0}};
            assign wt_data[0][c]  = col_wt_data[c*WT_W +: WT_W];
            assign wt_valid[0][c] = col_wt_valid[c];
            assign wt_bank[0][c]  = col_wt_bank[c];
            assign wt_hops[0][c]  = col_wt_hops[c*3 +: 3];

            assign col_psum[c*ROW_PSUM_W +: ROW_PSUM_W] = psum[TILE_ROWS][c];
            assign col_apsum[c*PSUM_W +: PSUM_W]        = apsum[TILE_ROWS][c];
        end

        for (r = 0; r < TILE_ROWS; r = r + 1) begin : g_west
            assign act[r][0]       = row_act[r*32 +: 32];
            assign act_vld[r][0]   = row_valid[r*4 +: 4];
            assign act_bnk[r][0]   = row_bank[r*4 +: 4];
            assign adp[r][0]       = row_adp[r*128 +: 128];
            assign scan_en_w[r][0] = scan_en;
            assign chain[r][0]     = scan_in[r*TILE_CHAINS +: TILE_CHAINS];

            assign scan_out[r*TILE_CHAINS +: TILE_CHAINS] = chain[r][TILE_COLS];
        end
    endgenerate

    // Instance names u_tile_r<R>c<C> are fixed for the floorplan and sign-off
    `define GEMM_TILE(R, C) \
        gemm_tile u_tile_r``R``c``C ( \
            .clk           (clk), \
            .act_in        (act[R][C]), \
            .act_out       (act[R][C+1]), \
            .act_valid_in  (act_vld[R][C]), \
            .act_valid_out (act_vld[R][C+1]), \
            .act_bank_in   (act_bnk[R][C]), \
            .act_bank_out  (act_bnk[R][C+1]), \
            .adp_in        (adp[R][C]), \
            .adp_out       (adp[R][C+1]), \
            .scan_en_in    (scan_en_w[R][C]), \
            .scan_en_out   (scan_en_w[R][C+1]), \
            .scan_in       (chain[R][C]), \
            .scan_out      (chain[R][C+1]), \
            .psum_in       (psum[R][C]), \
            .psum_out      (psum[R+1][C]), \
            .apsum_in      (apsum[R][C]), \
            .apsum_out     (apsum[R+1][C]), \
            .wt_data_in    (wt_data[R][C]), \
            .wt_data_out   (wt_data[R+1][C]), \
            .wt_valid_in   (wt_valid[R][C]), \
            .wt_valid_out  (wt_valid[R+1][C]), \
            .wt_bank_in    (wt_bank[R][C]), \
            .wt_bank_out   (wt_bank[R+1][C]), \
            .wt_hops_in    (wt_hops[R][C]), \
            .wt_hops_out   (wt_hops[R+1][C]) \
        );

    `GEMM_TILE(0, 0)
    `GEMM_TILE(0, 1)
    `GEMM_TILE(0, 2)
    `GEMM_TILE(0, 3)
    `GEMM_TILE(1, 0)
    `GEMM_TILE(1, 1)
    `GEMM_TILE(1, 2)
    `GEMM_TILE(1, 3)
    `GEMM_TILE(2, 0)
    `GEMM_TILE(2, 1)
    `GEMM_TILE(2, 2)
    `GEMM_TILE(2, 3)
    `GEMM_TILE(3, 0)
    `GEMM_TILE(3, 1)
    `GEMM_TILE(3, 2)
    `GEMM_TILE(3, 3)

    `undef GEMM_TILE

    // -----------------------------------------------------------------------
    // Back end: accumulators, drain and results
    // -----------------------------------------------------------------------

    wire [32*5-1:0] shift_table;

    gemm_back u_back (
        .clk              (clk),
        .reset            (core_reset),
        .port_reset       (port_reset),
        .scan_en          (scan_en),
        .col_psum         (col_psum),
        .col_apsum        (col_apsum),
        .tok_valid        (tok_valid),
        .tok_index        (tok_index),
        .tok_first        (tok_first),
        .tok_slot         (tok_slot),
        .job_end          (job_end),
        .job_tokens       (job_tokens),
        .drain_read_done  (drain_read_done),
        .drain_done       (drain_done),
        .drain_active     (drain_active),
        .up_write_valid   (up_write_valid),
        .up_write_ready   (up_write_ready),
        .up_write_address (up_write_address),
        .up_write_data    (up_write_data),
        .shift_table      (shift_table),
        .res_tvalid       (res_tvalid),
        .res_tready       (res_tready),
        .res_tdata        (res_tdata),
        .res_tlast        (res_tlast)
    );

    // -----------------------------------------------------------------------
    // Configuration over APB
    // -----------------------------------------------------------------------

    gemm_config u_config (
        .clk                (clk),
        .core_reset         (core_reset),
        .pclk               (pclk),
        .presetn            (presetn),
        .test_mode          (test_mode),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .len_mismatch_event (len_mismatch_event),
        .bad_dest_event     (bad_dest_event),
        .job_active         (job_active),
        .drain_active       (drain_active),
        .status_tokens      (status_tokens),
        .status_passes      (status_passes),
        .shift_table        (shift_table)
    );

    // -----------------------------------------------------------------------
    // Vector bus pass-through
    // -----------------------------------------------------------------------

    gemm_vector_bus u_vector_bus (
        .clk          (clk),
        .vb_in_valid  (vb_in_valid),
        .vb_in_data   (vb_in_data),
        .vb_out_valid (vb_out_valid),
        .vb_out_data  (vb_out_data)
    );

endmodule
