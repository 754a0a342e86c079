// ---------------------------------------------------------------------------
// fakeregfile_64x64.v : simulation model of the two-clock register file
// ---------------------------------------------------------------------------
// The kit's own model does not have the LEF's pins, so this one is used in
// every simulation. Bit i of wmask_in enables bit i of the write.

module fakeregfile_64x64 (
    input             rclk,
    input             wclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] memory [0:63];

    // Write port
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // Read port
    // A read of the word being written in the same cycle returns X, as the
    // macro gives no defined value for it.
    always @(posedge rclk) begin
        if (ren_in && wen_in && raddr_in == waddr_in)
            rdata_out <= {64{1'bx}};
        else if (ren_in)
            rdata_out <= memory[raddr_in];
    end

endmodule
