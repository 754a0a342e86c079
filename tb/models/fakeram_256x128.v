// ---------------------------------------------------------------------------
// fakeram_256x128.v : simulation model of the single-port RAM
// ---------------------------------------------------------------------------
// The kit's model ORs a write into the old word. This one replaces it.

module fakeram_256x128 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [7:0]   addr_in,
    input      [127:0] wd_in,
    output reg [127:0] rd_out
);

    reg [127:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
    end

endmodule
