// ---------------------------------------------------------------------------
// gemm_back.v : accumulators, slot table, drain and results
// ---------------------------------------------------------------------------

module gemm_back (
    input          clk,
    input          reset,
    input          port_reset,
    input          scan_en,

    // Array outputs
    input  [767:0] col_psum,
    input  [95:0]  col_apsum,

    // Token announcements
    input          tok_valid,
    input  [5:0]   tok_index,
    input          tok_first,
    input  [4:0]   tok_slot,
    input          job_end,
    input  [6:0]   job_tokens,

    // Drain status
    output         drain_read_done,
    output         drain_done,
    output         drain_active,

    // Up-projection writes
    input          up_write_valid,
    output         up_write_ready,
    input  [7:0]   up_write_address,
    input  [127:0] up_write_data,

    // Requantization shifts
    input  [159:0] shift_table,

    // Results
    output         res_tvalid,
    input          res_tready,
    output [255:0] res_tdata,
    output         res_tlast
);

    wire [15:0]   base_read;
    wire [5:0]    base_address;
    wire          adapter_read;
    wire [5:0]    adapter_address;
    wire [1023:0] base_data;
    wire [127:0]  adapter_data;
    wire [5:0]    slot_index;
    wire [4:0]    slot;

    // -----------------------------------------------------------------------
    // Accumulators
    // -----------------------------------------------------------------------

    gemm_accum u_accum (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .col_psum        (col_psum),
        .col_apsum       (col_apsum),
        .tok_valid       (tok_valid),
        .tok_index       (tok_index),
        .tok_first       (tok_first),
        .base_read       (base_read),
        .base_address    (base_address),
        .adapter_read    (adapter_read),
        .adapter_address (adapter_address),
        .base_data       (base_data),
        .adapter_data    (adapter_data)
    );

    // -----------------------------------------------------------------------
    // Token slot table
    // -----------------------------------------------------------------------

    gemm_slot_table u_slot_table (
        .clk          (clk),
        .reset        (reset),
        .write_enable (tok_valid & tok_first),
        .write_index  (tok_index),
        .write_slot   (tok_slot),
        .read_index   (slot_index),
        .read_slot    (slot)
    );

    // -----------------------------------------------------------------------
    // Drain
    // -----------------------------------------------------------------------

    gemm_drain u_drain (
        .clk              (clk),
        .reset            (reset),
        .port_reset       (port_reset),
        .scan_en          (scan_en),
        .job_end          (job_end),
        .job_tokens       (job_tokens),
        .drain_read_done  (drain_read_done),
        .drain_done       (drain_done),
        .drain_active     (drain_active),
        .base_read        (base_read),
        .base_address     (base_address),
        .adapter_read     (adapter_read),
        .adapter_address  (adapter_address),
        .base_data        (base_data),
        .adapter_data     (adapter_data),
        .slot_index       (slot_index),
        .slot             (slot),
        .shift_table      (shift_table),
        .up_write_valid   (up_write_valid),
        .up_write_ready   (up_write_ready),
        .up_write_address (up_write_address),
        .up_write_data    (up_write_data),
        .res_tvalid       (res_tvalid),
        .res_tready       (res_tready),
        .res_tdata        (res_tdata),
        .res_tlast        (res_tlast)
    );

endmodule
