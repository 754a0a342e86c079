// ---------------------------------------------------------------------------
// gemm_regs.v : configuration registers, core side of the crossing
// ---------------------------------------------------------------------------

module gemm_regs (
    input              clk,
    input              core_reset,

    // Crossing from the APB domain
    input              apb_reset_state,
    output reg         core_reset_state,
    input              request_toggle,
    input      [9:0]   request_address,
    input              request_write,
    input      [4:0]   request_write_data,
    output reg         acknowledge_toggle,
    output reg [31:0]  response_data,
    output reg         response_error,

    // Core status
    input              len_mismatch_event,
    input              bad_dest_event,
    input              job_active,
    input              drain_active,
    input      [6:0]   status_tokens,
    input      [15:0]  status_passes,
    output reg [159:0] shift_table
);

    localparam ID_VALUE = 32'h47454D4D;

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------

    wire apb_reset_seen;
    wire request_seen;

    sync_bit u_apb_reset_sync (
        .clk      (clk),
        .data_in  (apb_reset_state),
        .data_out (apb_reset_seen)
    );

    sync_bit u_request_sync (
        .clk      (clk),
        .data_in  (request_toggle),
        .data_out (request_seen)
    );

    // -----------------------------------------------------------------------
    // Handshake
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        core_reset_state <= core_reset;
    end

    wire handshake_reset = core_reset | apb_reset_seen;
    wire pending         = request_seen ^ acknowledge_toggle;

    reg  decode_valid;
    reg  execute_valid;
    reg  access_write;
    reg  hit_shift;

    wire capture     = ~handshake_reset & pending & ~decode_valid & ~execute_valid;
    wire shift_stall = execute_valid & access_write & hit_shift & drain_active;
    wire serve       = ~handshake_reset & execute_valid & ~shift_stall;

    always @(posedge clk) begin
        if (handshake_reset) begin
            decode_valid  <= 1'b0;
            execute_valid <= 1'b0;
        end else begin
            decode_valid  <= capture;
            execute_valid <= decode_valid | shift_stall;
        end
    end

    // A request met in reset is acknowledged with an error and not applied.
    // Following the request toggle keeps both toggles equal after any reset.
    always @(posedge clk) begin
        if (handshake_reset | serve)
            acknowledge_toggle <= request_seen;
    end

    // -----------------------------------------------------------------------
    // Capture and decode
    // -----------------------------------------------------------------------

    // The request flops of the APB side are stable while the toggles differ
    reg [9:0]  access_address;
    reg [4:0]  access_data;

    always @(posedge clk) begin
        if (capture) begin
            access_address <= request_address;
            access_write   <= request_write;
            access_data    <= request_write_data;
        end
    end

    reg       hit_id;
    reg       hit_status;
    reg       hit_tokens;
    reg       hit_passes;
    reg       hit_any;
    reg [4:0] shift_index;

    always @(posedge clk) begin
        if (decode_valid) begin
            hit_id      <= access_address == 10'h000;
            hit_status  <= access_address == 10'h001;
            hit_tokens  <= access_address == 10'h002;
            hit_passes  <= access_address == 10'h003;
            hit_shift   <= access_address[9:5] == 5'b00010;
            hit_any     <= (access_address[9:2] == 8'h00) | (access_address[9:5] == 5'b00010);
            shift_index <= access_address[4:0];
        end
    end

    // -----------------------------------------------------------------------
    // Status flags
    // -----------------------------------------------------------------------

    reg  len_mismatch;
    reg  bad_dest;

    wire status_write = serve & access_write & hit_status;

    // A flag set in the same cycle as its clear stays set
    always @(posedge clk) begin
        if (core_reset) begin
            len_mismatch <= 1'b0;
            bad_dest     <= 1'b0;
        end else begin
            len_mismatch <= (len_mismatch & ~(status_write & access_data[0])) | len_mismatch_event;
            bad_dest     <= (bad_dest & ~(status_write & access_data[1])) | bad_dest_event;
        end
    end

    // -----------------------------------------------------------------------
    // Shift table
    // -----------------------------------------------------------------------

    wire shift_write = serve & access_write & hit_shift;

    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < 32; slot = slot + 1) begin
            if (core_reset)
                shift_table[5*slot +: 5] <= 5'd0;
            else if (shift_write & (shift_index == slot[4:0]))
                shift_table[5*slot +: 5] <= access_data;
        end
    end

    // -----------------------------------------------------------------------
    // Read data and response
    // -----------------------------------------------------------------------

    wire [4:0]  shift_value = shift_table[5*shift_index +: 5];
    wire [31:0] status_word = {22'd0, drain_active, job_active, 6'd0, bad_dest, len_mismatch};

    wire [31:0] read_data = ({32{hit_id}}     & ID_VALUE)
                          | ({32{hit_status}} & status_word)
                          | ({32{hit_tokens}} & {25'd0, status_tokens})
                          | ({32{hit_passes}} & {16'd0, status_passes})
                          | ({32{hit_shift}}  & {27'd0, shift_value});

    // Response flops change only together with the acknowledge toggle
    always @(posedge clk) begin
        if (handshake_reset & pending) begin
            response_data  <= 32'd0;
            response_error <= 1'b1;
        end else if (serve) begin
            response_data  <= access_write ? 32'd0 : read_data;
            response_error <= ~hit_any;
        end
    end

endmodule
