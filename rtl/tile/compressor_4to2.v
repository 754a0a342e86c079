// ---------------------------------------------------------------------------
// compressor_4to2.v : one column of a 4:2 compressor
// ---------------------------------------------------------------------------

module compressor_4to2 (
    input  in0,
    input  in1,
    input  in2,
    input  in3,
    input  carry_in,
    output sum,
    output carry,
    output carry_out
);

    wire pair_low;
    wire pair_all;

    assign pair_low = in0 ^ in1;
    assign pair_all = pair_low ^ in2 ^ in3;

    // carry_out does not depend on carry_in, so a row of columns never ripples
    assign carry_out = pair_low ? in2 : in0;
    assign carry     = pair_all ? carry_in : in3;
    assign sum       = pair_all ^ carry_in;

endmodule
