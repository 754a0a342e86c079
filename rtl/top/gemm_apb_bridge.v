// ---------------------------------------------------------------------------
// gemm_apb_bridge.v : APB slave, request side of the crossing
// ---------------------------------------------------------------------------

module gemm_apb_bridge (
    input             pclk,
    input             apb_reset,

    // APB
    input             apb_psel,
    input             apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input             apb_penable,
    input      [11:0] apb_paddr,
    input      [31:0] apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg [31:0] apb_prdata,
    output            apb_pready,
    output reg        apb_pslverr,

    // Crossing to the core domain
    output reg        apb_reset_state,
    input             core_reset_state,
    output reg        request_toggle,
    output reg [9:0]  request_address,
    output reg        request_write,
    output reg [4:0]  request_write_data,
    input             acknowledge_toggle,
    input      [31:0] response_data,
    input             response_error
);

    localparam IDLE   = 2'd0;
    localparam CROSS  = 2'd1;
    localparam REFUSE = 2'd2;
    localparam DONE   = 2'd3;

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------

    wire core_reset_seen;
    wire acknowledge_seen;

    sync_bit u_core_reset_sync (
        .clk      (pclk),
        .data_in  (core_reset_state),
        .data_out (core_reset_seen)
    );

    sync_bit u_acknowledge_sync (
        .clk      (pclk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_seen)
    );

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    // The request toggle is cleared one cycle after the reset state leaves
    // for the core domain, so the core side is already absorbing requests
    // when the cleared toggle reaches it.
    always @(posedge pclk) begin
        apb_reset_state <= apb_reset;
    end

    wire bridge_reset = apb_reset | apb_reset_state;

    // -----------------------------------------------------------------------
    // Access control
    // -----------------------------------------------------------------------

    reg  [1:0] state;
    reg        ready;

    wire settled = request_toggle == acknowledge_seen;
    wire offered = ~bridge_reset & (state == IDLE) & apb_psel;
    wire start   = offered & ~core_reset_seen & settled;
    wire refuse  = offered & core_reset_seen;
    wire answer  = (state == CROSS) & settled;

    always @(posedge pclk) begin
        if (bridge_reset) begin
            state <= IDLE;
            ready <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start)
                        state <= CROSS;
                    else if (refuse)
                        state <= REFUSE;
                end
                CROSS: begin
                    if (answer) begin
                        state <= DONE;
                        ready <= 1'b1;
                    end
                end
                REFUSE: begin
                    state <= DONE;
                    ready <= 1'b1;
                end
                default: begin
                    state <= IDLE;
                    ready <= 1'b0;
                end
            endcase
        end
    end

    assign apb_pready = ready & ~apb_reset;

    // -----------------------------------------------------------------------
    // Request toggle and held request
    // -----------------------------------------------------------------------

    always @(posedge pclk) begin
        if (apb_reset_state)
            request_toggle <= 1'b0;
        else if (start)
            request_toggle <= ~request_toggle;
    end

    always @(posedge pclk) begin
        if (start) begin
            request_address    <= apb_paddr[11:2];
            request_write      <= apb_pwrite;
            request_write_data <= apb_pwdata[4:0];
        end
    end

    // -----------------------------------------------------------------------
    // Response
    // -----------------------------------------------------------------------

    // The response flops of the core side changed with the acknowledge and
    // stay put until the next request, so they are stable when sampled here.
    always @(posedge pclk) begin
        if (bridge_reset)
            apb_pslverr <= 1'b0;
        else if (answer)
            apb_pslverr <= response_error | core_reset_seen;
        else if (refuse)
            apb_pslverr <= 1'b1;
    end

    always @(posedge pclk) begin
        if (answer)
            apb_prdata <= core_reset_seen ? 32'd0 : response_data;
        else if (refuse)
            apb_prdata <= 32'd0;
    end

endmodule
