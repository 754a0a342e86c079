// ---------------------------------------------------------------------------
// gemm_vector_bus.v : three-stage vector bus pass-through
// ---------------------------------------------------------------------------

module gemm_vector_bus (
    input              clk,
    input              vb_in_valid,
    input      [511:0] vb_in_data,
    output             vb_out_valid,
    output     [511:0] vb_out_data
);

    // Stage 1 sits in the north band, stages 2 and 3 in the south band
    reg         north_valid;
    reg [511:0] north_data;
    reg         south_valid;
    reg [511:0] south_data;
    reg         out_valid;
    reg [511:0] out_data;

    // Data loads every cycle, so the output matches the input of three
    // cycles earlier whatever the valid bit says.
    always @(posedge clk) begin
        north_valid <= vb_in_valid;
        north_data  <= vb_in_data;
        south_valid <= north_valid;
        south_data  <= north_data;
        out_valid   <= south_valid;
        out_data    <= south_data;
    end

    assign vb_out_valid = out_valid;
    assign vb_out_data  = out_data;

endmodule
