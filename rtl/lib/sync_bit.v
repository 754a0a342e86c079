// ---------------------------------------------------------------------------
// sync_bit.v : two-stage synchronizer for one signal
// ---------------------------------------------------------------------------

module sync_bit (
    input      clk,
    input      data_in,
    output reg data_out
);

    reg first_stage;

    always @(posedge clk) begin
        first_stage <= data_in;
        data_out    <= first_stage;
    end

endmodule
