// ---------------------------------------------------------------------------
// gemm_feeder.v : skewed activation rows and down-projection reads
// ---------------------------------------------------------------------------

module gemm_feeder (
    input          clk,
    input          reset,

    // Accepted tokens
    input          accept,
    input          bank,
    input  [127:0] act_data,
    input  [4:0]   act_slot,
    output         tok_valid,
    output [4:0]   tok_slot,

    // Slice writes
    input          slice_write,
    input  [5:0]   slice_address,
    input  [511:0] slice_data,

    // Tile column 0
    output [127:0] row_act,
    output [15:0]  row_valid,
    output [15:0]  row_bank,
    output [511:0] row_adp
);

    `include "gemm_params.vh"

    localparam LINE   = K_ROWS + 2;
    localparam MACROS = K_ROWS / 2;
    localparam READS  = K_ROWS - 1;

    // -----------------------------------------------------------------------
    // Token delay lines
    // -----------------------------------------------------------------------

    // Stage j holds the token accepted j+1 cycles earlier. Row k leaves at
    // stage k+2, and macro m reads at stage 2m.
    reg [LINE-1:0]    token_valid;
    reg [LINE-1:0]    token_bank;
    reg [6*READS-1:0] address_line;

    always @(posedge clk) begin
        if (reset)
            token_valid <= {LINE{1'b0}};
        else
            token_valid <= {token_valid[LINE-2:0], accept};
    end

    always @(posedge clk) begin
        token_bank        <= {token_bank[LINE-2:0], bank};
        address_line[5:0] <= {bank, act_slot};
    end

    genvar j;

    generate
        for (j = 1; j < READS; j = j + 1) begin : g_address
            always @(posedge clk) begin
                if (token_valid[j - 1])
                    address_line[6 * j +: 6] <= address_line[6 * (j - 1) +: 6];
            end
        end
    endgenerate

    assign tok_valid = token_valid[0];
    assign tok_slot  = address_line[4:0];

    // -----------------------------------------------------------------------
    // Activation stages
    // -----------------------------------------------------------------------

    // Stage 1 takes the pins every cycle. Byte k of stages 2 and 3 loads only
    // for the token accepted k cycles before it reached the pins.
    reg [127:0] act_stage1;
    reg [127:0] act_stage2;
    reg [127:0] act_stage3;

    always @(posedge clk) begin
        act_stage1 <= act_data;
    end

    genvar k;

    generate
        for (k = 0; k < K_ROWS; k = k + 1) begin : g_row
            always @(posedge clk) begin
                if (token_valid[k])
                    act_stage2[8 * k +: 8] <= act_stage1[8 * k +: 8];
                if (token_valid[k + 1])
                    act_stage3[8 * k +: 8] <= act_stage2[8 * k +: 8];
            end

            assign row_valid[k] = token_valid[k + 2];
            assign row_bank[k]  = token_bank[k + 2];
        end
    endgenerate

    assign row_act = act_stage3;

    // -----------------------------------------------------------------------
    // Down-projection macros
    // -----------------------------------------------------------------------

    // Macro m holds K-rows 2m and 2m+1 at address {bank, slot}. The odd row
    // passes one more register, so both leave on their row's cycle.
    genvar m;

    generate
        for (m = 0; m < MACROS; m = m + 1) begin : g_lane
            wire [63:0] read_data;
            reg  [31:0] even_row;
            reg  [31:0] odd_stage;
            reg  [31:0] odd_row;

            regfile_64x64 u_dp (
                .clk           (clk),
                .read_enable   (token_valid[2 * m]),
                .read_address  (address_line[12 * m +: 6]),
                .read_data     (read_data),
                .write_enable  (slice_write),
                .write_address (slice_address),
                .write_data    (slice_data[64 * m +: 64])
            );

            always @(posedge clk) begin
                if (token_valid[2 * m + 1]) begin
                    even_row  <= read_data[31:0];
                    odd_stage <= read_data[63:32];
                end
                if (token_valid[2 * m + 2])
                    odd_row <= odd_stage;
            end

            assign row_adp[64 * m +: 32]      = even_row;
            assign row_adp[64 * m + 32 +: 32] = odd_row;
        end
    endgenerate

endmodule
