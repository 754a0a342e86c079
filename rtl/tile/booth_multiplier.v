// ---------------------------------------------------------------------------
// booth_multiplier.v : signed 8 x 8 product from Booth digits
// ---------------------------------------------------------------------------

module booth_multiplier (
    input  [3:0]  negative,
    input  [3:0]  select_one,
    input  [3:0]  select_two,
    input  [7:0]  weight,
    output [15:0] product
);

    // Partial products
    wire [35:0] partial;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_partial
            wire [8:0] magnitude;

            assign magnitude         = ({9{select_one[k]}} & {weight[7], weight}) | ({9{select_two[k]}} & {weight, 1'b0});
            assign partial[9*k +: 9] = magnitude ^ {9{negative[k]}};
        end
    endgenerate

    // Sign extension is folded into the constant 0xAB00. Its bits 8 and 9
    // merge into the sign bits of row 0, and bits 11, 13 and 15 are the top
    // bits of rows 1 to 3. The negation carry of digit k sits in the free low
    // bits of row k+1, and the last one is added at bit 6 in the second level.
    wire [15:0] row0;
    wire [15:0] row1;
    wire [15:0] row2;
    wire [15:0] row3;

    assign row0 = {5'b00000, ~partial[8], partial[8], partial[8:0]};
    assign row1 = {5'b00001, ~partial[17], partial[16:9], 1'b0, negative[0]};
    assign row2 = {3'b001, ~partial[26], partial[25:18], 1'b0, negative[1], 2'b00};
    assign row3 = {1'b1, ~partial[35], partial[34:27], 1'b0, negative[2], 4'b0000};

    // First level, 4:2 compressors
    wire [15:0] level1_sum;
    wire [16:0] level1_carry;
    wire [16:0] level1_chain;

    assign level1_carry[0] = 1'b0;
    assign level1_chain[0] = 1'b0;

    genvar c;

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_level1
            compressor_4to2 u_compressor (
                .in0       (row0[c]),
                .in1       (row1[c]),
                .in2       (row2[c]),
                .in3       (row3[c]),
                .carry_in  (level1_chain[c]),
                .sum       (level1_sum[c]),
                .carry     (level1_carry[c+1]),
                .carry_out (level1_chain[c+1])
            );
        end
    endgenerate

    // Second level, last negation carry in carry-save form
    wire [15:0] level2_sum;
    wire [16:0] level2_carry;

    assign level2_sum[5:0]   = level1_sum[5:0];
    assign level2_carry[5:0] = level1_carry[5:0];
    assign level2_carry[6]   = 1'b0;

    generate
        for (c = 6; c < 16; c = c + 1) begin : g_level2
            wire sum_bit;
            wire carry_bit;
            wire extra_bit;

            assign sum_bit   = level1_sum[c];
            assign carry_bit = level1_carry[c];
            assign extra_bit = (c == 6) ? negative[3] : 1'b0;

            assign level2_sum[c]     = sum_bit ^ carry_bit ^ extra_bit;
            assign level2_carry[c+1] = (sum_bit & carry_bit) | (extra_bit & (sum_bit ^ carry_bit));
        end
    endgenerate

    // Carry-propagate adder
    assign product = level2_sum + level2_carry[15:0];

endmodule
