// ---------------------------------------------------------------------------
// gemm_requant.v : INT32 adapter sum to INT8, two stages
// ---------------------------------------------------------------------------

module gemm_requant (
    input            clk,

    // Shift stage
    input            shift_enable,
    input  [31:0]    value,
    input  [4:0]     shift,

    // Round and saturate stage
    input            round_enable,
    output reg [7:0] result
);

    reg  [31:0] shifted;
    reg         round_bit;
    reg         sticky_bit;

    // -----------------------------------------------------------------------
    // Shift
    // -----------------------------------------------------------------------

    // The masks depend on the shift alone, so they settle while the
    // accumulator macro is still reading.
    wire [31:0] low_mask    = ~({32{1'b1}} << shift);
    wire [31:0] sticky_mask = low_mask >> 1;
    wire [31:0] round_mask  = low_mask ^ sticky_mask;

    always @(posedge clk) begin
        if (shift_enable) begin
            shifted    <= $signed(value) >>> shift;
            round_bit  <= |(value & round_mask);
            sticky_bit <= |(value & sticky_mask);
        end
    end

    // -----------------------------------------------------------------------
    // Round half to even and saturate
    // -----------------------------------------------------------------------

    wire        increment = round_bit & (sticky_bit | shifted[0]);
    wire [31:0] rounded   = shifted + {31'd0, increment};
    wire        above     = ~rounded[31] & (|rounded[30:7]);
    wire        below     = rounded[31] & ~(&rounded[30:7]);

    always @(posedge clk) begin
        if (round_enable) begin
            if (above)
                result <= 8'h7f;
            else if (below)
                result <= 8'h80;
            else
                result <= rounded[7:0];
        end
    end

endmodule
