// ---------------------------------------------------------------------------
// gemm_result_queue.v : result beat buffer with credits
// ---------------------------------------------------------------------------

module gemm_result_queue (
    input          clk,
    input          reset,
    input          port_reset,
    input          scan_en,

    // Beat credits
    input          take,
    output         credit_available,

    // Beats from the up-projection
    input          push,
    input  [255:0] push_data,
    input          push_last,
    input          push_final,
    output reg     final_accepted,

    // Results
    output         res_tvalid,
    input          res_tready,
    output [255:0] res_tdata,
    output         res_tlast
);

    // The output register and one skid entry hold a beat each
    localparam CREDITS = 2'd2;

    reg  [1:0]   credits;
    reg          out_full;
    reg          out_valid;
    reg  [1:0]   holdoff;
    reg          skid_valid;
    reg  [257:0] out_beat;
    reg  [257:0] skid_beat;

    wire [257:0] push_beat = {push_final, push_last, push_data};

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------

    // A beat waits three cycles after the previous one was taken, so that
    // beats held through a stall still leave at most one every four cycles.
    wire [1:0] holdoff_counted = (holdoff == 2'd0) ? 2'd0 : holdoff - 2'd1;
    wire       arriving        = skid_valid | push;

    // res_tready selects between next states prepared from flops, so that
    // the port reaches each control flop through one multiplexer.
    wire [1:0] credits_held     = credits - {1'b0, take};
    wire [1:0] credits_returned = credits_held + {1'b0, out_valid};

    wire       out_full_ready   = out_valid ? arriving : (out_full | arriving);
    wire       out_full_stall   = out_full | arriving;
    wire       skid_valid_ready = (out_valid | ~out_full) ? (skid_valid & push) : arriving;
    wire       skid_valid_stall = out_full ? arriving : (skid_valid & push);
    wire       out_valid_ready  = ~out_valid & out_full_ready & (holdoff_counted == 2'd0);
    wire       out_valid_stall  = out_full_stall & (holdoff_counted == 2'd0);
    wire [1:0] holdoff_ready    = out_valid ? 2'd3 : holdoff_counted;
    wire       final_ready      = out_valid & out_beat[257];

    always @(posedge clk) begin
        if (res_tready) begin
            credits        <= reset ? CREDITS : credits_returned;
            out_full       <= ~reset & out_full_ready;
            skid_valid     <= ~reset & skid_valid_ready;
            out_valid      <= ~reset & out_valid_ready;
            holdoff        <= reset ? 2'd0 : holdoff_ready;
            final_accepted <= ~reset & final_ready;
        end else begin
            credits        <= reset ? CREDITS : credits_held;
            out_full       <= ~reset & out_full_stall;
            skid_valid     <= ~reset & skid_valid_stall;
            out_valid      <= ~reset & out_valid_stall;
            holdoff        <= reset ? 2'd0 : holdoff_counted;
            final_accepted <= 1'b0;
        end
    end

    assign credit_available = (credits != 2'd0);

    // -----------------------------------------------------------------------
    // Beat registers
    // -----------------------------------------------------------------------

    wire skid_clk;
    wire out_clk;

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_beat <= push_beat;
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (((res_tready & out_valid) | ~out_full) & arriving),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_beat <= skid_valid ? skid_beat : push_beat;
    end

    assign res_tvalid = out_valid & ~port_reset;
    assign res_tdata  = out_beat[255:0];
    assign res_tlast  = out_beat[256];

endmodule
