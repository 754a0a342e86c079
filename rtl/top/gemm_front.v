// ---------------------------------------------------------------------------
// gemm_front.v : activation feeder, weight loader and pass control
// ---------------------------------------------------------------------------

module gemm_front (
    input          clk,
    input          reset,
    input          port_reset,
    input          scan_en,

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

    // Tile column 0
    output [127:0] row_act,
    output [15:0]  row_valid,
    output [15:0]  row_bank,
    output [511:0] row_adp,

    // Conveyor entry
    output [511:0] col_wt_data,
    output [3:0]   col_wt_valid,
    output [3:0]   col_wt_bank,
    output [11:0]  col_wt_hops,

    // Token announcements
    output         tok_valid,
    output [5:0]   tok_index,
    output         tok_first,
    output [4:0]   tok_slot,
    output         job_end,
    output [6:0]   job_tokens,

    // Drain
    input          drain_read_done,
    input          drain_done,

    // Up-projection writes
    output         up_write_valid,
    input          up_write_ready,
    output [7:0]   up_write_address,
    output [127:0] up_write_data,

    // Status
    output         len_mismatch_event,
    output         bad_dest_event,
    output         job_active,
    output [6:0]   status_tokens,
    output [15:0]  status_passes
);

    wire         accept;
    wire         bank;
    wire         set_written;
    wire         pass_end;
    wire         up_hold;
    wire         up_hold_next;
    wire         slice_write;
    wire [5:0]   slice_address;
    wire [511:0] slice_data;

    // -----------------------------------------------------------------------
    // Pass control
    // -----------------------------------------------------------------------

    gemm_pass_ctrl u_pass_ctrl (
        .clk                (clk),
        .reset              (reset),
        .port_reset         (port_reset),
        .act_valid          (act_valid),
        .act_ready          (act_ready),
        .act_last           (act_last),
        .act_final          (act_final),
        .accept             (accept),
        .bank               (bank),
        .set_written        (set_written),
        .pass_end           (pass_end),
        .up_hold            (up_hold),
        .up_hold_next       (up_hold_next),
        .drain_read_done    (drain_read_done),
        .drain_done         (drain_done),
        .tok_index          (tok_index),
        .tok_first          (tok_first),
        .job_end            (job_end),
        .job_tokens         (job_tokens),
        .len_mismatch_event (len_mismatch_event),
        .job_active         (job_active),
        .status_tokens      (status_tokens),
        .status_passes      (status_passes)
    );

    // -----------------------------------------------------------------------
    // Activation feeder
    // -----------------------------------------------------------------------

    gemm_feeder u_feeder (
        .clk           (clk),
        .reset         (reset),
        .accept        (accept),
        .bank          (bank),
        .act_data      (act_data),
        .act_slot      (act_slot),
        .tok_valid     (tok_valid),
        .tok_slot      (tok_slot),
        .slice_write   (slice_write),
        .slice_address (slice_address),
        .slice_data    (slice_data),
        .row_act       (row_act),
        .row_valid     (row_valid),
        .row_bank      (row_bank),
        .row_adp       (row_adp)
    );

    // -----------------------------------------------------------------------
    // Weight loader
    // -----------------------------------------------------------------------

    gemm_loader u_loader (
        .clk              (clk),
        .reset            (reset),
        .port_reset       (port_reset),
        .scan_en          (scan_en),
        .wl_tvalid        (wl_tvalid),
        .wl_tready        (wl_tready),
        .wl_tdata         (wl_tdata),
        .wl_tlast         (wl_tlast),
        .wl_tdest         (wl_tdest),
        .wl_tuser         (wl_tuser),
        .pass_end         (pass_end),
        .up_hold          (up_hold),
        .up_hold_next     (up_hold_next),
        .set_written      (set_written),
        .col_wt_data      (col_wt_data),
        .col_wt_valid     (col_wt_valid),
        .col_wt_bank      (col_wt_bank),
        .col_wt_hops      (col_wt_hops),
        .slice_write      (slice_write),
        .slice_address    (slice_address),
        .slice_data       (slice_data),
        .up_write_valid   (up_write_valid),
        .up_write_ready   (up_write_ready),
        .up_write_address (up_write_address),
        .up_write_data    (up_write_data),
        .bad_dest_event   (bad_dest_event)
    );

endmodule
