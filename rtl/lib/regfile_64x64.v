// ---------------------------------------------------------------------------
// regfile_64x64.v : wrapper of one 64x64 register file macro
// ---------------------------------------------------------------------------

module regfile_64x64 (
    input         clk,
    input         read_enable,
    input  [5:0]  read_address,
    output [63:0] read_data,
    input         write_enable,
    input  [5:0]  write_address,
    input  [63:0] write_data
);

    // Both clocks of the macro are tied to the core clock, and every write
    // covers the whole word.
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
