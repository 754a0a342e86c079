// ---------------------------------------------------------------------------
// clock_gate.v : integrated clock gate wrapper
// ---------------------------------------------------------------------------

module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    ICGx2_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
