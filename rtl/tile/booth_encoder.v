// ---------------------------------------------------------------------------
// booth_encoder.v : radix-4 Booth digits of one activation
// ---------------------------------------------------------------------------

module booth_encoder (
    input  [7:0] activation,
    output [3:0] negative,
    output [3:0] select_one,
    output [3:0] select_two
);

    wire [8:0] extended;

    assign extended = {activation, 1'b0};

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_digit
            wire high;
            wire middle;
            wire low;

            assign high   = extended[2*k+2];
            assign middle = extended[2*k+1];
            assign low    = extended[2*k];

            // Bits 111 give minus zero, an all-ones row plus its negation carry
            assign negative[k]   = high;
            assign select_one[k] = middle ^ low;
            assign select_two[k] = (high & ~middle & ~low) | (~high & middle & low);
        end
    endgenerate

endmodule
