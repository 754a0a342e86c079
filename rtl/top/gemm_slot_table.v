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

    reg [4:0] slots [0:63];

    // Each entry decodes its own index, because Yosys wrote a variable
    // part-select write with a negative offset that Verilator then simulated
    // wrongly.
    genvar entry;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            always @(posedge clk) begin
                if (reset)
                    slots[entry] <= 5'd0;
                else if (write_enable && write_index == entry)
                    slots[entry] <= write_slot;
            end
        end
    endgenerate

    assign read_slot = slots[read_index];

endmodule
