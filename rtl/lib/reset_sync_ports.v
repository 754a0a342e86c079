// ---------------------------------------------------------------------------
// reset_sync_ports.v : core reset with an early copy for the handshake ports
// ---------------------------------------------------------------------------

module reset_sync_ports (
    input  clk,
    input  reset_n,
    input  test_mode,
    output port_reset,
    output reset
);

    wire reset_n_synced;
    reg  reset_n_fanout;

    sync_bit u_sync (
        .clk      (clk),
        .data_in  (reset_n),
        .data_out (reset_n_synced)
    );

    // The fanout register drives the core's reset tree a whole cycle after
    // the synchronizer. The synchronizer's own output reaches only the gates
    // of act_ready, wl_tready and res_tvalid, which thereby fall in the first
    // cycle of the reset and stay low until the core leaves it.
    always @(posedge clk) begin
        reset_n_fanout <= reset_n_synced;
    end

    // Scan capture drives both from the pin, so that test patterns control
    // the reset without the synchronizer's delay.
    assign port_reset = test_mode ? ~reset_n : ~reset_n_synced;
    assign reset      = test_mode ? ~reset_n : ~reset_n_fanout;

endmodule
