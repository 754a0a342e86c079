// ---------------------------------------------------------------------------
// tile_row.v : one K-row of the tile
// ---------------------------------------------------------------------------

module tile_row (
    clk,
    test_enable,
    act_in,
    act_valid_in,
    act_bank_in,
    adp_in,
    act_out,
    act_valid_out,
    act_bank_out,
    adp_out,
    bank0_clk,
    bank1_clk,
    weight_data,
    psum_in,
    apsum_in,
    psum_out,
    apsum_out
);

    `include "gemm_params.vh"

    localparam MACS      = COLS + 1;
    localparam ADAPTER_W = 8 * RANKS;

    input                    clk;
    input                    test_enable;

    input  [7:0]             act_in;
    input                    act_valid_in;
    input                    act_bank_in;
    input  [ADAPTER_W-1:0]   adp_in;
    output [7:0]             act_out;
    output                   act_valid_out;
    output                   act_bank_out;
    output [ADAPTER_W-1:0]   adp_out;

    input                    bank0_clk;
    input                    bank1_clk;
    input  [8*COLS-1:0]      weight_data;

    input  [PSUM_W*COLS-1:0] psum_in;
    input  [PSUM_W-1:0]      apsum_in;
    output [PSUM_W*COLS-1:0] psum_out;
    output [PSUM_W-1:0]      apsum_out;

    // -----------------------------------------------------------------------
    // Row input registers
    // -----------------------------------------------------------------------

    wire input_clk;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (act_valid_in),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    reg                 valid_q;
    reg                 bank_q;
    reg [7:0]           activation_q;
    reg [ADAPTER_W-1:0] adapter_q;

    always @(posedge clk) begin
        valid_q <= act_valid_in;
    end

    // Idle rows hold their operands, so the Booth encoders stay quiet
    always @(posedge input_clk) begin
        bank_q       <= act_bank_in;
        activation_q <= act_in;
        adapter_q    <= adp_in;
    end

    assign act_out       = activation_q;
    assign act_valid_out = valid_q;
    assign act_bank_out  = bank_q;

    // Rank rotation
    assign adp_out = {adapter_q[7:0], adapter_q[ADAPTER_W-1:8]};

    // -----------------------------------------------------------------------
    // Weight banks
    // -----------------------------------------------------------------------

    reg [8*COLS-1:0] weight_bank0;
    reg [8*COLS-1:0] weight_bank1;

    always @(posedge bank0_clk) begin
        weight_bank0 <= weight_data;
    end

    always @(posedge bank1_clk) begin
        weight_bank1 <= weight_data;
    end

    // Base columns take the row's bank, the adapter column takes rank 0
    wire [8*MACS-1:0] mac_weight;

    assign mac_weight[8*COLS-1:0]  = bank_q ? weight_bank1 : weight_bank0;
    assign mac_weight[8*COLS +: 8] = adapter_q[7:0];

    // -----------------------------------------------------------------------
    // Booth encoder
    // -----------------------------------------------------------------------

    wire [3:0] negative;
    wire [3:0] select_one;
    wire [3:0] select_two;

    booth_encoder u_encoder (
        .activation (activation_q),
        .negative   (negative),
        .select_one (select_one),
        .select_two (select_two)
    );

    // -----------------------------------------------------------------------
    // Stage clocks
    // -----------------------------------------------------------------------

    reg valid1;

    always @(posedge clk) begin
        valid1 <= valid_q;
    end

    wire stage1_clk;
    wire stage2_clk;

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (valid_q),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (valid1),
        .test_enable (test_enable),
        .gated_clk   (stage2_clk)
    );

    // -----------------------------------------------------------------------
    // MAC columns
    // -----------------------------------------------------------------------

    wire [PSUM_W*MACS-1:0] sum_above;
    wire [PSUM_W*MACS-1:0] sum_below;

    assign sum_above = {apsum_in, psum_in};

    genvar j;

    generate
        for (j = 0; j < MACS; j = j + 1) begin : g_mac
            wire [15:0]       product;
            reg  [15:0]       product_q;
            reg  [PSUM_W-1:0] sum_q;

            booth_multiplier u_multiplier (
                .negative   (negative),
                .select_one (select_one),
                .select_two (select_two),
                .weight     (mac_weight[8*j +: 8]),
                .product    (product)
            );

            always @(posedge stage1_clk) begin
                product_q <= product;
            end

            always @(posedge stage2_clk) begin
                sum_q <= sum_above[PSUM_W*j +: PSUM_W] + {{(PSUM_W-16){product_q[15]}}, product_q};
            end

            assign sum_below[PSUM_W*j +: PSUM_W] = sum_q;
        end
    endgenerate

    assign psum_out  = sum_below[PSUM_W*COLS-1:0];
    assign apsum_out = sum_below[PSUM_W*COLS +: PSUM_W];

endmodule
