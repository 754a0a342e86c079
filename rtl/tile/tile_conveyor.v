// ---------------------------------------------------------------------------
// tile_conveyor.v : two-stage base weight conveyor
// ---------------------------------------------------------------------------

module tile_conveyor (
    clk,
    test_enable,
    wt_data_in,
    wt_valid_in,
    wt_bank_in,
    wt_hops_in,
    wt_data_out,
    wt_valid_out,
    wt_bank_out,
    wt_hops_out,
    data_a,
    data_b,
    bank_clk_a,
    bank_clk_b
);

    `include "gemm_params.vh"

    localparam BEAT_W = 16 * COLS;

    input               clk;
    input               test_enable;

    input  [BEAT_W-1:0] wt_data_in;
    input               wt_valid_in;
    input               wt_bank_in;
    input  [2:0]        wt_hops_in;
    output [BEAT_W-1:0] wt_data_out;
    output              wt_valid_out;
    output              wt_bank_out;
    output [2:0]        wt_hops_out;

    output [BEAT_W-1:0] data_a;
    output [BEAT_W-1:0] data_b;
    output [1:0]        bank_clk_a;
    output [1:0]        bank_clk_b;

    // -----------------------------------------------------------------------
    // Stage A, rows 0 and 1
    // -----------------------------------------------------------------------

    wire stage_a_clk;

    clock_gate u_stage_a_gate (
        .clk         (clk),
        .enable      (wt_valid_in),
        .test_enable (test_enable),
        .gated_clk   (stage_a_clk)
    );

    reg              valid_a;
    reg              bank_a;
    reg [2:0]        hops_a;
    reg [BEAT_W-1:0] data_a;

    always @(posedge clk) begin
        valid_a <= wt_valid_in;
    end

    always @(posedge stage_a_clk) begin
        data_a <= wt_data_in;
        bank_a <= wt_bank_in;
        hops_a <= wt_hops_in;
    end

    wire write_a;
    wire forward_a;

    assign write_a   = valid_a & (hops_a == 3'd0);
    assign forward_a = valid_a & (hops_a != 3'd0);

    clock_gate u_bank0_gate_a (
        .clk         (clk),
        .enable      (write_a & ~bank_a),
        .test_enable (test_enable),
        .gated_clk   (bank_clk_a[0])
    );

    clock_gate u_bank1_gate_a (
        .clk         (clk),
        .enable      (write_a & bank_a),
        .test_enable (test_enable),
        .gated_clk   (bank_clk_a[1])
    );

    // -----------------------------------------------------------------------
    // Stage B, rows 2 and 3
    // -----------------------------------------------------------------------

    wire stage_b_clk;

    clock_gate u_stage_b_gate (
        .clk         (clk),
        .enable      (forward_a),
        .test_enable (test_enable),
        .gated_clk   (stage_b_clk)
    );

    reg              write_b;
    reg              bank_b;
    reg [BEAT_W-1:0] data_b;
    reg              wt_valid_out;
    reg [2:0]        wt_hops_out;

    // The outgoing count is taken two stages down here, so the next tile's
    // stage A sees a count relative to itself.
    always @(posedge clk) begin
        write_b      <= valid_a & (hops_a == 3'd1);
        wt_valid_out <= valid_a & (hops_a[2] | hops_a[1]);
    end

    always @(posedge stage_b_clk) begin
        data_b      <= data_a;
        bank_b      <= bank_a;
        wt_hops_out <= hops_a - 3'd2;
    end

    clock_gate u_bank0_gate_b (
        .clk         (clk),
        .enable      (write_b & ~bank_b),
        .test_enable (test_enable),
        .gated_clk   (bank_clk_b[0])
    );

    clock_gate u_bank1_gate_b (
        .clk         (clk),
        .enable      (write_b & bank_b),
        .test_enable (test_enable),
        .gated_clk   (bank_clk_b[1])
    );

    assign wt_data_out = data_b;
    assign wt_bank_out = bank_b;

endmodule
