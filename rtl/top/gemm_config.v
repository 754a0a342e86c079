// ---------------------------------------------------------------------------
// gemm_config.v : APB configuration port and registers
// ---------------------------------------------------------------------------

module gemm_config (
    input          clk,
    input          core_reset,
    input          pclk,
    input          presetn,
    input          test_mode,

    // APB
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    // Core status and settings
    input          len_mismatch_event,
    input          bad_dest_event,
    input          job_active,
    input          drain_active,
    input  [6:0]   status_tokens,
    input  [15:0]  status_passes,
    output [159:0] shift_table
);

    // -----------------------------------------------------------------------
    // APB reset
    // -----------------------------------------------------------------------

    wire apb_reset;

    reset_sync u_apb_reset (
        .clk       (pclk),
        .reset_n   (presetn),
        .test_mode (test_mode),
        .reset     (apb_reset)
    );

    // -----------------------------------------------------------------------
    // Crossing
    // -----------------------------------------------------------------------

    wire        apb_reset_state;
    wire        core_reset_state;
    wire        request_toggle;
    wire [9:0]  request_address;
    wire        request_write;
    wire [4:0]  request_write_data;
    wire        acknowledge_toggle;
    wire [31:0] response_data;
    wire        response_error;

    gemm_apb_bridge u_bridge (
        .pclk               (pclk),
        .apb_reset          (apb_reset),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .apb_reset_state    (apb_reset_state),
        .core_reset_state   (core_reset_state),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error)
    );

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    gemm_regs u_regs (
        .clk                (clk),
        .core_reset         (core_reset),
        .apb_reset_state    (apb_reset_state),
        .core_reset_state   (core_reset_state),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error),
        .len_mismatch_event (len_mismatch_event),
        .bad_dest_event     (bad_dest_event),
        .job_active         (job_active),
        .drain_active       (drain_active),
        .status_tokens      (status_tokens),
        .status_passes      (status_passes),
        .shift_table        (shift_table)
    );

endmodule
