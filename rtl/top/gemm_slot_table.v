// ---------------------------------------------------------------------------
// gemm_slot_table.v : adapter slot of each token
// ---------------------------------------------------------------------------

module gemm_slot_table (
    input        clk,
    input        reset,

    // First-pass tokens
    input        write_enable,
    input  [5:0] write_index,
    input  [4:0] write_slot,

    // Drain lookup
    input  [5:0] read_index,
    output [4:0] read_slot
);

    reg [5*64-1:0] slots;

    always @(posedge clk) begin
        if (reset)
            slots <= {5*64{1'b0}};
        else if (write_enable)
            slots[5 * write_index +: 5] <= write_slot;
    end

    assign read_slot = slots[5 * read_index +: 5];

endmodule
