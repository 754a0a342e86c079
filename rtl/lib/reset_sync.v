// ---------------------------------------------------------------------------
// reset_sync.v : active-low reset pin to synchronous active-high reset
// ---------------------------------------------------------------------------

module reset_sync (
    input  clk,
    input  reset_n,
    input  test_mode,
    output reset
);

    wire reset_n_synced;

    sync_bit u_sync (
        .clk      (clk),
        .data_in  (reset_n),
        .data_out (reset_n_synced)
    );

    // Scan capture drives the reset straight from the pin, so that test
    // patterns control it without the synchronizer's delay.
    assign reset = test_mode ? ~reset_n : ~reset_n_synced;

endmodule
