// ---------------------------------------------------------------------------
// gemm_pass_ctrl.v : pass credit, token count and job tracking
// ---------------------------------------------------------------------------

module gemm_pass_ctrl (
    input             clk,
    input             reset,
    input             port_reset,

    // Activation handshake
    input             act_valid,
    output            act_ready,
    input             act_last,
    input             act_final,
    output            accept,
    output            bank,

    // Weight sets
    input             set_written,
    output reg        pass_end,
    output reg        up_hold,
    output            up_hold_next,

    // Drain
    input             drain_read_done,
    input             drain_done,

    // Token announcements
    output reg [5:0]  tok_index,
    output reg        tok_first,
    output reg        job_end,
    output     [6:0]  job_tokens,

    // Status
    output reg        len_mismatch_event,
    output            job_active,
    output     [6:0]  status_tokens,
    output     [15:0] status_passes
);

    // The next pass after one of two tokens or fewer starts 27 cycles after
    // its last token, once that token's accumulator write in column 3 has
    // landed.
    localparam SHORT_WAIT = 5'd25;

    // -----------------------------------------------------------------------
    // State
    // -----------------------------------------------------------------------

    reg        ready;
    reg [5:0]  index;
    reg        final_pass;
    reg        first_pass;
    reg [1:0]  sets_ahead;
    reg        drain_wait;
    reg [4:0]  short_wait;
    reg [6:0]  job_length;
    reg [15:0] passes;
    reg        job_running;
    reg [1:0]  drains_owed;

    // -----------------------------------------------------------------------
    // Pass events
    // -----------------------------------------------------------------------

    wire last_token;
    wire pass_start;
    wire pass_done;
    wire final_now;
    wire short_pass;
    wire job_done;
    wire continue_ok;
    wire can_start;

    assign act_ready   = ready & ~port_reset;
    assign accept      = act_valid & act_ready;
    assign last_token  = act_last | (&index);
    assign pass_start  = accept & (index == 6'd0);
    assign pass_done   = accept & last_token;
    assign final_now   = (index == 6'd0) ? act_final : final_pass;
    assign short_pass  = (index[5:1] == 5'd0);
    assign job_done    = pass_done & final_now;

    // The loader gates its ready with the next hold, so that no
    // up-projection beat is taken after a final pass's first token
    assign up_hold_next = (pass_start & act_final) | (up_hold & ~drain_read_done);

    // Both decisions come from state alone, which keeps the act_* pins a few
    // gates from the ready flop.
    assign continue_ok = ~final_pass & ~short_pass & (sets_ahead != 2'd0);
    assign can_start   = (sets_ahead != 2'd0) & ~drain_wait & (short_wait == 5'd0);

    // -----------------------------------------------------------------------
    // Credit
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset)
            ready <= 1'b0;
        else if (pass_done)
            ready <= continue_ok;
        else
            ready <= ready | can_start;
    end

    // -----------------------------------------------------------------------
    // Pass and job state
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            index       <= 6'd0;
            final_pass  <= 1'b0;
            first_pass  <= 1'b1;
            sets_ahead  <= 2'd0;
            drain_wait  <= 1'b0;
            short_wait  <= 5'd0;
            job_length  <= 7'd0;
            passes      <= 16'd0;
            job_running <= 1'b0;
            drains_owed <= 2'd0;
            up_hold     <= 1'b0;
        end else begin
            if (accept)
                index <= last_token ? 6'd0 : index + 6'd1;

            if (pass_start)
                final_pass <= act_final;

            if (pass_done)
                first_pass <= final_now;

            sets_ahead <= sets_ahead + {1'b0, set_written} - {1'b0, pass_start};

            if (job_done)
                drain_wait <= 1'b1;
            else if (drain_read_done)
                drain_wait <= 1'b0;

            if (pass_done & short_pass)
                short_wait <= SHORT_WAIT;
            else if (short_wait != 5'd0)
                short_wait <= short_wait - 5'd1;

            if (pass_done & first_pass)
                job_length <= {1'b0, index} + 7'd1;

            if (pass_done)
                passes <= passes + 16'd1;

            if (job_done)
                job_running <= 1'b0;
            else if (pass_start & first_pass)
                job_running <= 1'b1;

            drains_owed <= drains_owed + {1'b0, job_done} - {1'b0, drain_done};
            up_hold     <= up_hold_next;
        end
    end

    // -----------------------------------------------------------------------
    // Announcements and events
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        tok_index <= index;
        tok_first <= first_pass;
    end

    always @(posedge clk) begin
        if (reset) begin
            pass_end           <= 1'b0;
            job_end            <= 1'b0;
            len_mismatch_event <= 1'b0;
        end else begin
            pass_end           <= pass_done;
            job_end            <= job_done;
            len_mismatch_event <= pass_done & ~first_pass & ({1'b0, index} + 7'd1 != job_length);
        end
    end

    assign bank          = passes[0];
    assign job_tokens    = job_length;
    assign status_tokens = job_length;
    assign status_passes = passes;
    assign job_active    = job_running | (drains_owed != 2'd0);

endmodule
