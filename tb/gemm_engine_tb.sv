// ---------------------------------------------------------------------------
// gemm_engine_tb.sv : self-checking testbench of the engine
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module gemm_engine_tb;

    // -----------------------------------------------------------------------
    // Sizes and constants
    // -----------------------------------------------------------------------

    localparam TOKEN_DEPTH   = 1024;
    localparam WEIGHT_DEPTH  = 1024;
    localparam RESULT_DEPTH  = 2048;
    localparam LOG_DEPTH     = 64;
    localparam CASE_DEPTH    = 1024;
    localparam APB_TIMEOUT   = 400;
    localparam ERROR_LIMIT   = 40;

    localparam [31:0] ID_VALUE     = 32'h47454D4D;
    localparam [11:0] ADDR_ID      = 12'h000;
    localparam [11:0] ADDR_STATUS  = 12'h004;
    localparam [11:0] ADDR_TOKENS  = 12'h008;
    localparam [11:0] ADDR_PASSES  = 12'h00C;
    localparam [11:0] ADDR_SHIFT   = 12'h100;

    localparam [1:0] DEST_BASE  = 2'd0;
    localparam [1:0] DEST_SLICE = 2'd1;
    localparam [1:0] DEST_UP    = 2'd2;
    localparam [1:0] DEST_NONE  = 2'd3;

    // -----------------------------------------------------------------------
    // Ports of the engine
    // -----------------------------------------------------------------------

    reg          clk;
    reg          rst_n;
    reg          pclk;
    reg          presetn;
    reg          test_mode;
    reg          scan_en;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    reg          act_valid;
    wire         act_ready;
    reg  [127:0] act_data;
    reg  [4:0]   act_slot;
    reg          act_last;
    reg          act_final;

    reg          wl_tvalid;
    wire         wl_tready;
    reg  [511:0] wl_tdata;
    reg          wl_tlast;
    reg  [1:0]   wl_tdest;
    reg  [7:0]   wl_tuser;

    wire         res_tvalid;
    reg          res_tready;
    wire [255:0] res_tdata;
    wire         res_tlast;

    reg          vb_in_valid;
    reg  [511:0] vb_in_data;
    wire         vb_out_valid;
    wire [511:0] vb_out_data;

    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [11:0]  apb_paddr;
    reg  [31:0]  apb_pwdata;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    gemm_engine dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .pclk         (pclk),
        .presetn      (presetn),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .act_valid    (act_valid),
        .act_ready    (act_ready),
        .act_data     (act_data),
        .act_slot     (act_slot),
        .act_last     (act_last),
        .act_final    (act_final),
        .wl_tvalid    (wl_tvalid),
        .wl_tready    (wl_tready),
        .wl_tdata     (wl_tdata),
        .wl_tlast     (wl_tlast),
        .wl_tdest     (wl_tdest),
        .wl_tuser     (wl_tuser),
        .res_tvalid   (res_tvalid),
        .res_tready   (res_tready),
        .res_tdata    (res_tdata),
        .res_tlast    (res_tlast),
        .vb_in_valid  (vb_in_valid),
        .vb_in_data   (vb_in_data),
        .vb_out_valid (vb_out_valid),
        .vb_out_data  (vb_out_data),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr)
    );

    // -----------------------------------------------------------------------
    // Ports of the standalone tile
    // -----------------------------------------------------------------------

    // The engine's ports do not show its tiles' east and south pins, so the
    // tile's forwarding is checked on a second copy that the bench drives.
    reg  [31:0]  tile_act_in;
    wire [31:0]  tile_act_out;
    reg  [3:0]   tile_act_valid_in;
    wire [3:0]   tile_act_valid_out;
    reg  [3:0]   tile_act_bank_in;
    wire [3:0]   tile_act_bank_out;
    reg  [127:0] tile_adp_in;
    wire [127:0] tile_adp_out;
    wire         tile_scan_en_out;
    wire [3:0]   tile_scan_out;
    wire [191:0] tile_psum_out;
    wire [23:0]  tile_apsum_out;
    reg  [127:0] tile_wt_data_in;
    wire [127:0] tile_wt_data_out;
    reg          tile_wt_valid_in;
    wire         tile_wt_valid_out;
    reg          tile_wt_bank_in;
    wire         tile_wt_bank_out;
    reg  [2:0]   tile_wt_hops_in;
    wire [2:0]   tile_wt_hops_out;

    gemm_tile tile (
        .clk           (clk),
        .act_in        (tile_act_in),
        .act_out       (tile_act_out),
        .act_valid_in  (tile_act_valid_in),
        .act_valid_out (tile_act_valid_out),
        .act_bank_in   (tile_act_bank_in),
        .act_bank_out  (tile_act_bank_out),
        .adp_in        (tile_adp_in),
        .adp_out       (tile_adp_out),
        .scan_en_in    (1'b0),
        .scan_en_out   (tile_scan_en_out),
        .scan_in       (4'd0),
        .scan_out      (tile_scan_out),
        .psum_in       (192'd0),
        .psum_out      (tile_psum_out),
        .apsum_in      (24'd0),
        .apsum_out     (tile_apsum_out),
        .wt_data_in    (tile_wt_data_in),
        .wt_data_out   (tile_wt_data_out),
        .wt_valid_in   (tile_wt_valid_in),
        .wt_valid_out  (tile_wt_valid_out),
        .wt_bank_in    (tile_wt_bank_in),
        .wt_bank_out   (tile_wt_bank_out),
        .wt_hops_in    (tile_wt_hops_in),
        .wt_hops_out   (tile_wt_hops_out)
    );

    // -----------------------------------------------------------------------
    // Run control and bookkeeping
    // -----------------------------------------------------------------------

    string       test_name;
    integer      seed;
    real         clk_period_ns;
    integer      reset_cycles;
    integer      reset_pclk_cycles;
    integer      cycle;
    integer      watchdog_cycles;
    integer      error_count;

    integer      checks_results;
    integer      checks_handshake;
    integer      checks_ordering;
    integer      checks_registers;
    integer      checks_vector;
    integer      checks_model;
    integer      checks_tile;

    reg  [63:0]  random_state;
    reg  [63:0]  junk_state;
    reg          stop_request;

    // Loop bounds are variables because Verilator unrolls every loop with
    // constant bounds, and the unrolled helpers blow the bench up to hundreds
    // of megabytes of C++.
    integer      pair_count;
    integer      slot_count;
    integer      row_count;
    integer      output_count;
    integer      rank_count;
    integer      beat_count;
    integer      word_count;
    integer      table_count;

    // -----------------------------------------------------------------------
    // Driver state, core domain
    // -----------------------------------------------------------------------

    reg          rst_n_target;
    reg          flush_request;

    reg  [127:0] token_data  [0:TOKEN_DEPTH-1];
    reg  [4:0]   token_slot  [0:TOKEN_DEPTH-1];
    reg          token_last  [0:TOKEN_DEPTH-1];
    reg          token_final [0:TOKEN_DEPTH-1];
    reg  [7:0]   token_gap   [0:TOKEN_DEPTH-1];
    integer      token_head;
    integer      token_tail;
    integer      token_wait;
    reg          token_gap_loaded;
    reg          token_presented;

    reg          history_valid [0:15];
    reg  [127:0] history_data  [0:15];

    reg  [511:0] beat_data [0:WEIGHT_DEPTH-1];
    reg  [1:0]   beat_dest [0:WEIGHT_DEPTH-1];
    reg  [7:0]   beat_user [0:WEIGHT_DEPTH-1];
    reg          beat_last [0:WEIGHT_DEPTH-1];
    reg  [7:0]   beat_gap  [0:WEIGHT_DEPTH-1];
    integer      beat_head;
    integer      beat_tail;
    integer      beat_wait;
    reg          beat_gap_loaded;

    // Tests queue short commands that the core driver expands into tokens
    // and beats. Verilator inlines every task at every call site, so the
    // random data is generated in this one place only.
    localparam COMMAND_DEPTH = 256;
    localparam OP_UP_BEAT    = 1;
    localparam OP_UP_SLOTS   = 2;
    localparam OP_SET        = 3;
    localparam OP_PLAN       = 4;
    localparam OP_PASS       = 5;
    localparam OP_NONE_BEAT  = 6;

    integer      command_op     [0:COMMAND_DEPTH-1];
    reg  [31:0]  command_first  [0:COMMAND_DEPTH-1];
    reg  [31:0]  command_second [0:COMMAND_DEPTH-1];
    integer      command_third  [0:COMMAND_DEPTH-1];
    integer      command_fourth [0:COMMAND_DEPTH-1];
    integer      command_head;
    integer      command_tail;

    integer      token_bubble_percent;
    integer      beat_gap_percent;
    integer      sets_pushed;
    reg  [7:0]   pushed_pairs [0:1];
    reg  [31:0]  pushed_slots [0:1];

    reg  [4:0]   plan_slot   [0:63];
    integer      plan_length [0:7];

    integer      sink_mode;
    integer      sink_percent;
    integer      vector_mode;
    reg  [31:0]  vector_count;

    // Handshakes of the last rising edge
    reg          act_fired;
    reg          beat_fired;

    // -----------------------------------------------------------------------
    // Scoreboard state
    // -----------------------------------------------------------------------

    reg          sync_first;
    reg          sync_second;
    reg          core_in_reset;
    reg          checking;
    integer      reset_age;
    integer      core_resets;

    reg  [255:0] base_row    [0:31];
    reg          base_known  [0:15];
    reg  [511:0] slice_word  [0:63];
    reg          slice_known [0:63];
    reg  [127:0] up_word     [0:255];
    reg          up_known    [0:255];
    reg  [127:0] up_early       [0:255];
    reg          up_early_known [0:255];
    reg  [127:0] up_late        [0:255];
    reg          up_late_known  [0:255];

    integer      up_log_word  [0:LOG_DEPTH-1];
    reg  [127:0] up_log_old   [0:LOG_DEPTH-1];
    reg          up_log_known [0:LOG_DEPTH-1];
    integer      up_log_edge  [0:LOG_DEPTH-1];
    integer      up_log_count;

    reg  [31:0]  acc_base    [0:2047];
    reg  [31:0]  acc_adapter [0:255];
    reg  [4:0]   job_slot    [0:63];
    reg  [4:0]   shift_shadow [0:31];

    integer      set_index;
    integer      sets_done;
    reg          set_open;
    integer      set_last_edge [0:3];

    integer      pass_index;
    reg          pass_open;
    integer      pass_count;
    reg          pass_final;
    reg          pass_first;
    integer      pass_end_edge [0:3];
    integer      last_pass_end_edge;

    reg          job_open;
    integer      job_tokens;
    integer      job_first_edge;
    integer      job_first_token;
    integer      results_at_job_end;
    integer      final_first_edge;
    integer      job_end_edge;
    integer      jobs_started;
    integer      jobs_ended;
    integer      finals_started;
    integer      ready_quiet_until;
    integer      up_block_until;

    integer      passes_ended;
    integer      tokens_register;
    reg          len_mismatch_flag;
    reg          bad_dest_flag;

    integer      window_tokens;
    integer      window_cycles;
    integer      tokens_accepted;
    integer      beats_accepted;
    integer      up_beats_accepted;

    reg  [255:0] expected_data  [0:RESULT_DEPTH-1];
    reg  [255:0] expected_alt   [0:RESULT_DEPTH-1];
    reg          expected_last  [0:RESULT_DEPTH-1];
    integer      expected_job   [0:RESULT_DEPTH-1];
    integer      expected_token [0:RESULT_DEPTH-1];
    integer      expected_head;
    integer      expected_tail;
    integer      job_choice [0:15];

    integer      results_seen;
    integer      last_result_edge;
    integer      last_result_job;
    integer      tready_low_edge;
    integer      job_end_at [0:15];
    reg          result_pending;
    reg  [255:0] result_held_data;
    reg          result_held_last;
    reg          previous_act_ready;

    reg          vector_valid_history [0:3];
    reg  [511:0] vector_data_history  [0:3];
    integer      vector_edges;

    // Standalone tile
    integer      tile_mode;
    reg          tile_beat_valid  [0:2];
    reg  [2:0]   tile_beat_hops   [0:2];
    reg          tile_beat_bank   [0:2];
    reg  [127:0] tile_beat_data   [0:2];
    reg  [3:0]   tile_row_valid   [0:1];
    reg  [3:0]   tile_row_bank    [0:1];
    reg  [31:0]  tile_row_data    [0:1];
    reg  [127:0] tile_row_adapter [0:1];
    reg  [31:0]  tile_act_seen;

    // Model cases
    reg          case_mode;
    reg  [527:0] case_weight [0:CASE_DEPTH-1];
    reg  [143:0] case_token  [0:CASE_DEPTH-1];
    reg  [259:0] case_result [0:CASE_DEPTH-1];
    reg  [7:0]   case_shift  [0:31];
    integer      case_result_index;

    // -----------------------------------------------------------------------
    // APB master state
    // -----------------------------------------------------------------------

    reg          presetn_target;
    reg          request_write;
    reg  [11:0]  request_address;
    reg  [31:0]  request_data;
    integer      apb_requests;
    integer      apb_started;
    integer      apb_finished;
    integer      apb_state;
    integer      apb_waits;
    reg          apb_done;
    reg          apb_aborted;
    reg          apb_error;
    reg  [31:0]  apb_data;
    integer      apb_setup_cycle;
    integer      apb_done_cycle;
    reg          apb_check_map;

    // -----------------------------------------------------------------------
    // Random numbers
    // -----------------------------------------------------------------------

    function [31:0] random_word;
        input integer unused;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 7);
            random_state = random_state ^ (random_state << 17);
            random_word  = random_state[63:32];
        end
    endfunction

    function integer random_below;
        input integer limit;
        begin
            random_below = random_word(0) % limit;
        end
    endfunction

    function [31:0] junk_word;
        input integer unused;
        begin
            junk_state = junk_state ^ (junk_state << 13);
            junk_state = junk_state ^ (junk_state >> 7);
            junk_state = junk_state ^ (junk_state << 17);
            junk_word  = junk_state[63:32];
        end
    endfunction

    function [127:0] random_128;
        input integer unused;
        begin
            random_128 = {random_word(0), random_word(0), random_word(0), random_word(0)};
        end
    endfunction

    function [511:0] random_512;
        input integer unused;
        begin
            random_512 = {random_128(0), random_128(0), random_128(0), random_128(0)};
        end
    endfunction

    function [511:0] junk_512;
        input integer unused;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1)
                junk_512[32*i +: 32] = junk_word(0);
        end
    endfunction

    // -----------------------------------------------------------------------
    // Arithmetic of the engine
    // -----------------------------------------------------------------------

    function integer signed_byte;
        input [7:0] value;
        begin
            signed_byte = {{24{value[7]}}, value};
        end
    endfunction

    function integer requantize;
        input [31:0] value;
        input [4:0]  shift;
        reg signed [63:0] full;
        reg signed [63:0] quotient;
        reg signed [63:0] remainder;
        reg signed [63:0] half;
        begin
            full = {{32{value[31]}}, value};
            quotient = full >>> shift;
            if (shift != 0) begin
                remainder = full - (quotient <<< shift);
                half = 64'sd1 <<< (shift - 1);
                if (remainder > half || (remainder == half && quotient[0]))
                    quotient = quotient + 1;
            end
            if (quotient > 127)
                quotient = 127;
            if (quotient < -128)
                quotient = -128;
            requantize = quotient;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Reporting
    // -----------------------------------------------------------------------

    task finish_run;
        begin
            $display("checks: results %0d, handshakes %0d, ordering %0d, registers %0d, vector bus %0d, model %0d, tile %0d",
                     checks_results, checks_handshake, checks_ordering, checks_registers,
                     checks_vector, checks_model, checks_tile);
            $display("accepted: tokens %0d, weight beats %0d (up-projection %0d), result beats %0d, jobs %0d, core resets %0d",
                     tokens_accepted, beats_accepted, up_beats_accepted, results_seen, jobs_started, core_resets);
            $display("FIGURE cycles %0d", cycle);
            if (error_count == 0 && checks_results + checks_registers + checks_vector + checks_tile > 0)
                $display("BENCH PASS");
            else if (error_count == 0)
                $display("BENCH FAIL no check ran");
            else
                $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
            $finish(0);
        end
    endtask

    task report_error;
        input string message;
        begin
            error_count = error_count + 1;
            if (error_count <= ERROR_LIMIT)
                $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
        end
    endtask

    // The run ends at the next clk edge, so the caller may go on for a cycle
    task fatal;
        input string message;
        begin
            error_count = error_count + 1;
            $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
            stop_request = 1'b1;
        end
    endtask

    always @(posedge clk) begin : stop_monitor
        if (error_count >= ERROR_LIMIT)
            $display("stopping after %0d errors", error_count);
        if (stop_request || error_count >= ERROR_LIMIT || cycle > watchdog_cycles) begin
            if (cycle > watchdog_cycles)
                $display("ERROR watchdog: test %s still running after %0d cycles", test_name, cycle);
            if (cycle > watchdog_cycles)
                error_count = error_count + 1;
            finish_run;
        end
    end

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------

    initial begin : core_clock
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 0.8333;
        forever begin
            #(clk_period_ns / 2.0) clk = 1'b1;
            #(clk_period_ns / 2.0) clk = 1'b0;
        end
    end

    // The offset keeps pclk edges from lining up with clk edges in a short pattern.
    initial begin : apb_clock
        pclk = 1'b0;
        #(3.7182818);
        forever begin
            #5.0 pclk = 1'b1;
            #5.0 pclk = 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Core-domain driver
    // -----------------------------------------------------------------------

    always @(negedge clk) begin : core_driver
        integer k;

        // Skew history and queue advance
        for (k = 15; k >= 2; k = k - 1) begin
            history_valid[k] = history_valid[k-1];
            history_data[k]  = history_data[k-1];
        end
        history_valid[1] = act_fired;
        history_data[1]  = token_data[token_head];
        if (act_fired) begin
            token_head = (token_head + 1) % TOKEN_DEPTH;
            token_gap_loaded = 1'b0;
        end
        if (beat_fired) begin
            beat_head = (beat_head + 1) % WEIGHT_DEPTH;
            beat_gap_loaded = 1'b0;
        end

        // Reset flush
        if (flush_request) begin
            token_head = token_tail;
            beat_head = beat_tail;
            token_gap_loaded = 1'b0;
            beat_gap_loaded = 1'b0;
            for (k = 0; k < 16; k = k + 1)
                history_valid[k] = 1'b0;
            command_head = command_tail;
            flush_request = 1'b0;
        end
        rst_n = rst_n_target;
        while (command_head != command_tail) begin
            expand_command(command_op[command_head], command_first[command_head], command_second[command_head],
                           command_third[command_head], command_fourth[command_head]);
            command_head = (command_head + 1) % COMMAND_DEPTH;
        end

        // Activations
        token_presented = 1'b0;
        if (rst_n_target && token_head != token_tail) begin
            if (!token_gap_loaded) begin
                token_wait = token_gap[token_head];
                token_gap_loaded = 1'b1;
            end
            if (token_wait == 0)
                token_presented = 1'b1;
            else
                token_wait = token_wait - 1;
        end
        act_valid = token_presented;
        act_data = {junk_word(0), junk_word(0), junk_word(0), junk_word(0)};
        if (token_presented) begin
            act_data[7:0] = token_data[token_head][7:0];
            act_slot  = token_slot[token_head];
            act_last  = token_last[token_head];
            act_final = token_final[token_head];
        end else begin
            act_slot  = junk_word(0);
            act_last  = junk_word(0);
            act_final = junk_word(0);
        end
        for (k = 1; k < 16; k = k + 1)
            if (history_valid[k])
                act_data[8*k +: 8] = history_data[k][8*k +: 8];

        // Weight load
        wl_tvalid = 1'b0;
        if (rst_n_target && beat_head != beat_tail) begin
            if (!beat_gap_loaded) begin
                beat_wait = beat_gap[beat_head];
                beat_gap_loaded = 1'b1;
            end
            if (beat_wait == 0)
                wl_tvalid = 1'b1;
            else
                beat_wait = beat_wait - 1;
        end
        if (wl_tvalid) begin
            wl_tdata = beat_data[beat_head];
            wl_tdest = beat_dest[beat_head];
            wl_tuser = beat_user[beat_head];
            wl_tlast = beat_last[beat_head];
        end else begin
            wl_tdata = junk_512(0);
            wl_tdest = junk_word(0);
            wl_tuser = junk_word(0);
            wl_tlast = junk_word(0);
        end

        // Result sink
        case (sink_mode)
            0:       res_tready = 1'b1;
            1:       res_tready = (junk_word(0) % 100) < sink_percent;
            3:       res_tready = (cycle % 8 == 0);
            default: res_tready = 1'b0;
        endcase

        // Vector bus
        case (vector_mode)
            0: begin
                vb_in_valid = 1'b0;
                vb_in_data  = 512'd0;
            end
            1: begin
                vb_in_valid = junk_word(0);
                vb_in_data  = junk_512(0);
            end
            default: begin
                vector_count = vector_count + 1;
                vb_in_valid  = vector_count[0] ^ vector_count[2];
                vb_in_data   = {16{vector_count}};
            end
        endcase

        scan_in = (vector_mode == 0) ? 16'd0 : junk_word(0);
    end

    // -----------------------------------------------------------------------
    // Scoreboard: weight beats
    // -----------------------------------------------------------------------

    task take_beat;
        input [1:0]   dest;
        input [7:0]   user;
        input [511:0] data;
        input         last;
        integer bank;
        integer pair;
        integer slot;
        integer word;
        integer column;
        integer half;
        integer j;
        integer previous;
        begin
            beats_accepted = beats_accepted + 1;
            bank = set_index % 2;

            // Set n+2 waits for pass n
            if ((dest == DEST_BASE || dest == DEST_SLICE) && !set_open) begin
                checks_ordering = checks_ordering + 1;
                if (set_index >= 2) begin
                    previous = set_index - 2;
                    if (pass_index <= previous)
                        report_error($sformatf("set %0d started before pass %0d ended", set_index, previous));
                    else if (cycle < pass_end_edge[previous % 4] + 16)
                        report_error($sformatf("set %0d started %0d cycles after the last token of pass %0d, expected 16 or more",
                                               set_index, cycle - pass_end_edge[previous % 4], previous));
                end
                set_open = 1'b1;
            end

            case (dest)
                DEST_BASE: begin
                    pair = user[2:0];
                    for (j = 0; j < output_count; j = j + 1) begin
                        column = j / 8;
                        base_row[bank*16 + 2*pair][8*j +: 8]     = data[128*column + 8*(j % 8) +: 8];
                        base_row[bank*16 + 2*pair + 1][8*j +: 8] = data[128*column + 64 + 8*(j % 8) +: 8];
                    end
                    base_known[bank*8 + pair] = 1'b1;
                end
                DEST_SLICE: begin
                    slot = user[4:0];
                    slice_word[bank*32 + slot] = data;
                    slice_known[bank*32 + slot] = 1'b1;
                end
                DEST_UP: begin
                    up_beats_accepted = up_beats_accepted + 1;
                    word = user;
                    checks_ordering = checks_ordering + 1;
                    if ((pass_open && pass_final && cycle > final_first_edge) || cycle <= up_block_until)
                        report_error($sformatf("up-projection beat taken during the final pass or drain start (first token edge %0d)",
                                               final_first_edge));
                    up_log_word[up_log_count % LOG_DEPTH]  = word;
                    up_log_old[up_log_count % LOG_DEPTH]   = up_word[word];
                    up_log_known[up_log_count % LOG_DEPTH] = up_known[word];
                    up_log_edge[up_log_count % LOG_DEPTH]  = cycle;
                    up_log_count = up_log_count + 1;
                    up_word[word]  = data[127:0];
                    up_known[word] = 1'b1;
                end
                default: bad_dest_flag = 1'b1;
            endcase

            if ((dest == DEST_BASE || dest == DEST_SLICE) && last) begin
                set_last_edge[set_index % 4] = cycle;
                set_index = set_index + 1;
                sets_done = sets_done + 1;
                set_open = 1'b0;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Scoreboard: tokens and jobs
    // -----------------------------------------------------------------------

    task snapshot_up;
        integer word;
        integer entry;
        integer stop;
        integer tlast_edge;
        begin
            for (word = 0; word < word_count; word = word + 1) begin
                up_late[word] = up_word[word];
                up_late_known[word] = up_known[word];
                up_early[word] = up_word[word];
                up_early_known[word] = up_known[word];
            end
            tlast_edge = set_last_edge[pass_index % 4];
            stop = (up_log_count > LOG_DEPTH) ? up_log_count - LOG_DEPTH : 0;
            for (entry = up_log_count - 1; entry >= stop; entry = entry - 1)
                if (up_log_edge[entry % LOG_DEPTH] > tlast_edge) begin
                    up_early[up_log_word[entry % LOG_DEPTH]] = up_log_old[entry % LOG_DEPTH];
                    up_early_known[up_log_word[entry % LOG_DEPTH]] = up_log_known[entry % LOG_DEPTH];
                end
        end
    endtask

    task finish_job;
        integer token;
        integer slot;
        integer rank;
        integer output_index;
        integer beat;
        integer quantized [0:3];
        reg [31:0] early_sum;
        reg [31:0] late_sum;
        reg [255:0] early_beat;
        reg [255:0] late_beat;
        integer weight_early;
        integer weight_late;
        begin
            job_choice[jobs_ended % 16] = 0;
            for (token = 0; token < job_tokens; token = token + 1) begin
                slot = job_slot[token];
                for (output_index = 0; output_index < pair_count; output_index = output_index + 1)
                    if (!up_early_known[slot*8 + output_index] || !up_late_known[slot*8 + output_index])
                        report_error($sformatf("bench error: slot %0d has no up-projection for token %0d", slot, token));
                for (rank = 0; rank < rank_count; rank = rank + 1)
                    quantized[rank] = requantize(acc_adapter[token*4 + rank], shift_shadow[slot]);
                for (beat = 0; beat < beat_count; beat = beat + 1) begin
                    for (output_index = 8*beat; output_index < 8*beat + pair_count; output_index = output_index + 1) begin
                        early_sum = acc_base[token*32 + output_index];
                        late_sum  = acc_base[token*32 + output_index];
                        for (rank = 0; rank < rank_count; rank = rank + 1) begin
                            weight_early = signed_byte(up_early[slot*8 + output_index/4][32*(output_index%4) + 8*rank +: 8]);
                            weight_late  = signed_byte(up_late[slot*8 + output_index/4][32*(output_index%4) + 8*rank +: 8]);
                            early_sum = early_sum + weight_early * quantized[rank];
                            late_sum  = late_sum + weight_late * quantized[rank];
                        end
                        early_beat[32*(output_index - 8*beat) +: 32] = early_sum;
                        late_beat[32*(output_index - 8*beat) +: 32]  = late_sum;
                    end
                    if ((expected_tail + 1) % RESULT_DEPTH == expected_head)
                        report_error("bench error: expected result queue full");
                    expected_data[expected_tail]  = early_beat;
                    expected_alt[expected_tail]   = late_beat;
                    expected_last[expected_tail]  = (beat == 3);
                    expected_job[expected_tail]   = jobs_ended;
                    expected_token[expected_tail] = token;
                    expected_tail = (expected_tail + 1) % RESULT_DEPTH;
                end
            end
            jobs_ended = jobs_ended + 1;
        end
    endtask

    task take_token;
        input [127:0] data;
        input [4:0]   slot;
        input         last;
        input         final_flag;
        integer bank;
        integer k;
        integer output_index;
        integer rank;
        integer activation;
        integer index;
        reg [31:0] base_sum [0:31];
        reg [31:0] adapter_sum [0:3];
        begin
            tokens_accepted = tokens_accepted + 1;

            // Pass start
            if (!pass_open) begin
                pass_open  = 1'b1;
                pass_count = 0;
                pass_final = final_flag;
                pass_first = !job_open;
                if (!job_open) begin
                    job_open = 1'b1;
                    job_first_edge = cycle;
                    job_first_token = tokens_accepted - 1;
                    jobs_started = jobs_started + 1;
                end
                if (final_flag) begin
                    final_first_edge = cycle;
                    finals_started = finals_started + 1;
                    snapshot_up;
                end
            end else if (final_flag != pass_final) begin
                report_error("bench error: act_final changed inside a pass");
            end

            // Contributions of this pass
            bank = pass_index % 2;
            for (k = 0; k < pair_count; k = k + 1)
                if (!base_known[bank*8 + k])
                    report_error($sformatf("bench error: pass %0d reads row pair %0d that was never loaded", pass_index, k));
            if (!slice_known[bank*32 + slot])
                report_error($sformatf("bench error: pass %0d reads slot %0d that was never loaded", pass_index, slot));
            for (output_index = 0; output_index < output_count; output_index = output_index + 1)
                base_sum[output_index] = 0;
            for (rank = 0; rank < rank_count; rank = rank + 1)
                adapter_sum[rank] = 0;
            for (k = 0; k < row_count; k = k + 1) begin
                activation = signed_byte(data[8*k +: 8]);
                for (output_index = 0; output_index < output_count; output_index = output_index + 1)
                    base_sum[output_index] = base_sum[output_index]
                        + activation * signed_byte(base_row[bank*16 + k][8*output_index +: 8]);
                for (rank = 0; rank < rank_count; rank = rank + 1)
                    adapter_sum[rank] = adapter_sum[rank]
                        + activation * signed_byte(slice_word[bank*32 + slot][32*k + 8*rank +: 8]);
            end

            // Accumulate at the token's own index
            index = pass_count;
            if (pass_first)
                job_slot[index] = slot;
            for (output_index = 0; output_index < output_count; output_index = output_index + 1)
                acc_base[index*32 + output_index] = pass_first ? base_sum[output_index]
                    : acc_base[index*32 + output_index] + base_sum[output_index];
            for (rank = 0; rank < rank_count; rank = rank + 1)
                acc_adapter[index*4 + rank] = pass_first ? adapter_sum[rank]
                    : acc_adapter[index*4 + rank] + adapter_sum[rank];
            pass_count = pass_count + 1;

            // Pass end
            if (last || pass_count == 64) begin
                pass_end_edge[pass_index % 4] = cycle;
                last_pass_end_edge = cycle;
                passes_ended = (passes_ended + 1) % 65536;
                if (pass_first) begin
                    job_tokens = pass_count;
                    tokens_register = pass_count;
                end else if (pass_count != job_tokens) begin
                    len_mismatch_flag = 1'b1;
                end
                if (pass_count <= 2 || pass_final)
                    ready_quiet_until = cycle + 16;
                if (pass_final) begin
                    job_open = 1'b0;
                    job_end_edge = cycle;
                    job_end_at[jobs_ended % 16] = cycle;
                    up_block_until = cycle + 16;
                    window_tokens = window_tokens + tokens_accepted - job_first_token;
                    window_cycles = window_cycles + cycle - job_first_edge + 1;
                    results_at_job_end = results_seen;
                    finish_job;
                end
                pass_index = pass_index + 1;
                pass_open = 1'b0;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Scoreboard: core reset
    // -----------------------------------------------------------------------

    task model_reset;
        integer i;
        begin
            for (i = 0; i < 2*pair_count; i = i + 1)
                base_known[i] = 1'b0;
            for (i = 0; i < 2*slot_count; i = i + 1)
                slice_known[i] = 1'b0;
            for (i = 0; i < word_count; i = i + 1)
                up_known[i] = 1'b0;
            for (i = 0; i < slot_count; i = i + 1)
                shift_shadow[i] = 5'd0;
            for (i = 0; i < rank_count; i = i + 1) begin
                set_last_edge[i] = -1000;
                pass_end_edge[i] = -1000;
            end
            up_log_count = 0;
            set_index = 0;
            sets_done = 0;
            set_open = 1'b0;
            pass_index = 0;
            pass_open = 1'b0;
            pass_count = 0;
            pass_final = 1'b0;
            pass_first = 1'b0;
            job_open = 1'b0;
            job_tokens = 0;
            final_first_edge = -1000;
            job_end_edge = -1000;
            last_pass_end_edge = -1000;
            ready_quiet_until = -1000;
            up_block_until = -1000;
            passes_ended = 0;
            tokens_register = 0;
            len_mismatch_flag = 1'b0;
            bad_dest_flag = 1'b0;
            expected_head = expected_tail;
            result_pending = 1'b0;
            last_result_edge = -1000;
            last_result_job = -1;
            core_resets = core_resets + 1;
        end
    endtask

    // -----------------------------------------------------------------------
    // Monitor, core domain
    // -----------------------------------------------------------------------

    always @(posedge clk) begin : core_monitor
        reg act_fire;
        reg beat_fire;
        reg result_fire;
        reg reset_window;
        reg reset_related;
        reg new_reset;
        reg match_early;
        reg match_late;
        integer job;
        integer k;
        integer spacing;

        cycle = cycle + 1;
        act_fire    = act_valid && (act_ready === 1'b1);
        beat_fire   = wl_tvalid && (wl_tready === 1'b1);
        result_fire = (res_tvalid === 1'b1) && res_tready;
        reset_window = test_mode ? !rst_n : core_in_reset;
        if (!rst_n)
            reset_age = 0;
        else
            reset_age = reset_age + 1;
        reset_related = reset_window || reset_age < 4;

        // Vector bus, three cycles
        vector_edges = vector_edges + 1;
        for (k = 3; k >= 1; k = k - 1) begin
            vector_valid_history[k] = vector_valid_history[k-1];
            vector_data_history[k]  = vector_data_history[k-1];
        end
        vector_valid_history[0] = vb_in_valid;
        vector_data_history[0]  = vb_in_data;
        if (vector_edges > 4) begin
            checks_vector = checks_vector + 1;
            if (vb_out_valid !== vector_valid_history[3] || vb_out_data !== vector_data_history[3])
                report_error($sformatf("vector bus: out valid %b data %h, expected valid %b data %h from three cycles earlier",
                                       vb_out_valid, vb_out_data[63:0], vector_valid_history[3],
                                       vector_data_history[3][63:0]));
        end

        // Handshake outputs in core reset
        if (checking && reset_window) begin
            checks_handshake = checks_handshake + 1;
            if (act_ready !== 1'b0 || wl_tready !== 1'b0 || res_tvalid !== 1'b0)
                report_error($sformatf("in core reset: act_ready %b wl_tready %b res_tvalid %b, expected 0",
                                       act_ready, wl_tready, res_tvalid));
        end

        if (checking && !reset_window) begin

            // act_ready credit
            checks_handshake = checks_handshake + 1;
            if (act_ready === 1'b1) begin
                if (sets_done <= pass_index)
                    report_error($sformatf("act_ready for pass %0d before its weight set was taken", pass_index));
                if (cycle <= ready_quiet_until)
                    report_error($sformatf("act_ready %0d cycles after the last token of a short or final pass",
                                           cycle - last_pass_end_edge));
            end else if (act_ready !== 1'b0) begin
                report_error("act_ready is unknown");
            end
            if (previous_act_ready === 1'b1 && act_ready === 1'b0 && !reset_related
                && last_pass_end_edge != cycle - 1)
                report_error("act_ready fell although no pass ended in the previous cycle");
            if (wl_tready !== 1'b0 && wl_tready !== 1'b1)
                report_error("wl_tready is unknown");

            // Result stream rules
            if (res_tvalid !== 1'b0 && res_tvalid !== 1'b1)
                report_error("res_tvalid is unknown");
            if (res_tvalid === 1'b1 && expected_head == expected_tail)
                report_error("res_tvalid with no result expected");
            if (result_pending && !reset_related) begin
                checks_handshake = checks_handshake + 1;
                if (res_tvalid !== 1'b1)
                    report_error("res_tvalid fell before the beat was taken");
                else if (res_tdata !== result_held_data || res_tlast !== result_held_last)
                    report_error("res_tdata or res_tlast changed while res_tready was 0");
            end
        end
        if (!res_tready)
            tready_low_edge = cycle;
        result_pending   = (res_tvalid === 1'b1) && !res_tready;
        result_held_data = res_tdata;
        result_held_last = res_tlast;
        previous_act_ready = act_ready;

        // Tokens read the banks before this edge's beat is written
        if (checking && reset_window && (act_fire || beat_fire || result_fire))
            report_error("handshake completed in core reset");
        if (act_fire) begin
            if (act_data[7:0] !== token_data[token_head][7:0])
                report_error("bench error: driver and queue disagree");
            take_token(token_data[token_head], act_slot, act_last, act_final);
        end
        if (beat_fire)
            take_beat(wl_tdest, wl_tuser, wl_tdata, wl_tlast);
        if (result_fire && checking) begin
            results_seen = results_seen + 1;
            checks_results = checks_results + 1;
            spacing = cycle - last_result_edge;
            if (spacing < 4)
                report_error($sformatf("result beats %0d cycles apart, expected 4 or more", spacing));
            last_result_edge = cycle;
            if (expected_head == expected_tail) begin
                report_error($sformatf("unexpected result beat %h", res_tdata));
            end else begin
                job = expected_job[expected_head] % 16;
                match_early = (res_tdata === expected_data[expected_head]);
                match_late  = (res_tdata === expected_alt[expected_head]);
                if (expected_data[expected_head] != expected_alt[expected_head]) begin
                    if (match_early && !match_late && job_choice[job] == 2)
                        match_early = 1'b0;
                    if (match_late && !match_early && job_choice[job] == 1)
                        match_late = 1'b0;
                    if (match_early && !match_late)
                        job_choice[job] = 1;
                    if (match_late && !match_early)
                        job_choice[job] = 2;
                end
                if (!match_early && !match_late)
                    report_error($sformatf("job %0d token %0d beat: got %h, expected %h",
                                           expected_job[expected_head], expected_token[expected_head],
                                           res_tdata, expected_data[expected_head]));
                if (res_tlast !== expected_last[expected_head])
                    report_error($sformatf("job %0d token %0d: res_tlast %b, expected %b",
                                           expected_job[expected_head], expected_token[expected_head],
                                           res_tlast, expected_last[expected_head]));

                // Drain rate with res_tready held at 1 since the job's last token
                if (expected_job[expected_head] == last_result_job
                    && tready_low_edge < job_end_at[last_result_job % 16]) begin
                    checks_handshake = checks_handshake + 1;
                    if (spacing != 4)
                        report_error($sformatf("job %0d token %0d: beat %0d cycles after the previous one with res_tready held at 1, expected 4",
                                               expected_job[expected_head], expected_token[expected_head], spacing));
                end
                last_result_job = expected_job[expected_head];

                if (case_mode) begin
                    checks_model = checks_model + 1;
                    if (case_result[case_result_index][259] !== 1'b1)
                        report_error("model cases: more result beats than the model wrote");
                    else if (res_tdata !== case_result[case_result_index][255:0]
                             || res_tlast !== case_result[case_result_index][256])
                        report_error($sformatf("model cases: beat %0d got %h, model wrote %h",
                                               case_result_index, res_tdata, case_result[case_result_index][255:0]));
                    if (expected_data[expected_head] !== case_result[case_result_index][255:0])
                        report_error($sformatf("model cases: scoreboard and model disagree on beat %0d", case_result_index));
                    case_result_index = case_result_index + 1;
                end
                expected_head = (expected_head + 1) % RESULT_DEPTH;
            end
        end
        act_fired  = act_fire;
        beat_fired = beat_fire;

        // Synchronizer model of rst_n, bypassed with test_mode at 1
        sync_second = sync_first;
        sync_first  = rst_n;
        new_reset   = test_mode ? !rst_n : !sync_second;
        if (new_reset && !core_in_reset) begin
            model_reset;
            checking = 1'b1;
        end
        core_in_reset = new_reset;
    end

    // -----------------------------------------------------------------------
    // APB master
    // -----------------------------------------------------------------------

    always @(negedge pclk) begin : apb_driver
        presetn = presetn_target;
        if (!presetn_target) begin
            if (apb_state != 0 && !apb_done) begin
                apb_aborted = 1'b1;
                apb_error = 1'b0;
                apb_finished = apb_finished + 1;
            end
            apb_state = 0;
            apb_done = 1'b0;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end else begin
            if (apb_state == 2 && apb_done) begin
                apb_state = 0;
                apb_done = 1'b0;
            end
            if (apb_state == 1) begin
                apb_penable = 1'b1;
                apb_state = 2;
                apb_waits = 0;
            end else if (apb_state == 0) begin
                if (apb_started < apb_requests) begin
                    apb_psel    = 1'b1;
                    apb_penable = 1'b0;
                    apb_pwrite  = request_write;
                    apb_paddr   = request_address;
                    apb_pwdata  = request_write ? request_data : junk_word(0);
                    apb_started = apb_started + 1;
                    apb_aborted = 1'b0;
                    apb_setup_cycle = cycle;
                    apb_state = 1;
                end else begin
                    apb_psel    = 1'b0;
                    apb_penable = 1'b0;
                    apb_pwrite  = junk_word(0);
                    apb_paddr   = junk_word(0);
                    apb_pwdata  = junk_word(0);
                end
            end
        end
    end

    always @(posedge pclk) begin : apb_monitor
        integer slot;
        if (apb_state == 2 && !apb_done && presetn) begin
            if (apb_pready === 1'b1) begin
                checks_registers = checks_registers + 1;
                if (apb_waits == 0)
                    report_error($sformatf("APB access to %h completed without a wait state", apb_paddr));
                apb_data  = apb_prdata;
                apb_error = apb_pslverr;
                apb_done  = 1'b1;
                apb_done_cycle = cycle;
                apb_finished = apb_finished + 1;
                if (apb_pwrite && apb_pslverr === 1'b0) begin
                    if (apb_paddr[11:2] >= 10'd64 && apb_paddr[11:2] < 10'd96) begin
                        slot = apb_paddr[6:2];
                        shift_shadow[slot] = apb_pwdata[4:0];
                        // The drain start is not visible, so a write there has no defined outcome
                        if (expected_head != expected_tail && results_seen == results_at_job_end)
                            report_error("bench error: SHIFT write completed between a job's end and its first beat");
                    end
                    if (apb_paddr[11:2] == 10'd1) begin
                        if (apb_pwdata[0])
                            len_mismatch_flag = 1'b0;
                        if (apb_pwdata[1])
                            bad_dest_flag = 1'b0;
                    end
                end
            end else begin
                apb_waits = apb_waits + 1;
                if (apb_waits > APB_TIMEOUT) begin
                    report_error($sformatf("APB access to %h got no apb_pready in %0d cycles", apb_paddr, APB_TIMEOUT));
                    apb_aborted = 1'b1;
                    apb_done = 1'b1;
                    apb_finished = apb_finished + 1;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Standalone tile
    // -----------------------------------------------------------------------

    // Rows follow the token skew, row k one cycle behind row k-1, and the
    // conveyor carries beats of every hop count.
    always @(negedge clk) begin : tile_driver
        reg [31:0] draw;

        if (tile_mode == 0) begin
            tile_act_valid_in = 4'd0;
            tile_act_bank_in  = 4'd0;
            tile_act_in       = 32'd0;
            tile_adp_in       = 128'd0;
            tile_wt_valid_in  = 1'b0;
            tile_wt_bank_in   = 1'b0;
            tile_wt_hops_in   = 3'd0;
            tile_wt_data_in   = 128'd0;
        end else begin
            draw = random_word(0);
            tile_act_valid_in = {tile_act_valid_in[2:0], draw[1:0] != 2'd0};
            tile_act_bank_in  = {tile_act_bank_in[2:0], draw[2]};
            tile_act_in       = random_word(0);
            tile_adp_in       = random_128(0);
            tile_wt_valid_in  = draw[4:3] != 2'd0;
            tile_wt_bank_in   = draw[5];
            tile_wt_hops_in   = draw[8:6];
            tile_wt_data_in   = random_128(0);
        end
    end

    always @(posedge clk) begin : tile_monitor
        integer k;
        integer row;
        reg [31:0] adapter;

        // Input history
        for (k = 2; k >= 1; k = k - 1) begin
            tile_beat_valid[k] = tile_beat_valid[k-1];
            tile_beat_hops[k]  = tile_beat_hops[k-1];
            tile_beat_bank[k]  = tile_beat_bank[k-1];
            tile_beat_data[k]  = tile_beat_data[k-1];
        end
        tile_beat_valid[0]  = tile_wt_valid_in;
        tile_beat_hops[0]   = tile_wt_hops_in;
        tile_beat_bank[0]   = tile_wt_bank_in;
        tile_beat_data[0]   = tile_wt_data_in;
        tile_row_valid[1]   = tile_row_valid[0];
        tile_row_bank[1]    = tile_row_bank[0];
        tile_row_data[1]    = tile_row_data[0];
        tile_row_adapter[1] = tile_row_adapter[0];
        tile_row_valid[0]   = tile_act_valid_in;
        tile_row_bank[0]    = tile_act_bank_in;
        tile_row_data[0]    = tile_act_in;
        tile_row_adapter[0] = tile_adp_in;

        if (tile_mode != 0) begin

            // Conveyor, two stages per tile
            checks_tile = checks_tile + 1;
            if (tile_beat_valid[2] && tile_beat_hops[2] >= 3'd2) begin
                if (tile_wt_valid_out !== 1'b1 || tile_wt_hops_out !== tile_beat_hops[2] - 3'd2
                    || tile_wt_bank_out !== tile_beat_bank[2] || tile_wt_data_out !== tile_beat_data[2])
                    report_error($sformatf("tile conveyor: out valid %b count %0d bank %b data %h, expected valid 1 count %0d bank %b data %h",
                                           tile_wt_valid_out, tile_wt_hops_out, tile_wt_bank_out, tile_wt_data_out[63:0],
                                           tile_beat_hops[2] - 3'd2, tile_beat_bank[2], tile_beat_data[2][63:0]));
            end else if (tile_wt_valid_out !== 1'b0) begin
                if (tile_beat_valid[2])
                    report_error($sformatf("tile conveyor: out valid %b two cycles after a beat of count %0d, which this tile writes",
                                           tile_wt_valid_out, tile_beat_hops[2]));
                else
                    report_error($sformatf("tile conveyor: out valid %b two cycles after no beat", tile_wt_valid_out));
            end

            // Rows, one register per tile
            for (row = 0; row < 4; row = row + 1) begin
                checks_tile = checks_tile + 1;
                adapter = tile_row_adapter[1][32*row +: 32];
                if (tile_act_valid_out[row] !== tile_row_valid[1][row])
                    report_error($sformatf("tile row %0d: act_valid_out %b, expected %b from one cycle earlier",
                                           row, tile_act_valid_out[row], tile_row_valid[1][row]));
                else if (tile_row_valid[1][row]) begin
                    if (tile_act_out[8*row +: 8] !== tile_row_data[1][8*row +: 8]
                        || tile_act_bank_out[row] !== tile_row_bank[1][row]
                        || tile_adp_out[32*row +: 32] !== {adapter[7:0], adapter[31:8]})
                        report_error($sformatf("tile row %0d: act %h bank %b adapter %h, expected %h %b %h",
                                               row, tile_act_out[8*row +: 8], tile_act_bank_out[row],
                                               tile_adp_out[32*row +: 32], tile_row_data[1][8*row +: 8],
                                               tile_row_bank[1][row], {adapter[7:0], adapter[31:8]}));
                end else if (tile_act_out[8*row +: 8] !== tile_act_seen[8*row +: 8]) begin
                    report_error($sformatf("tile row %0d: idle row changed act_out from %h to %h",
                                           row, tile_act_seen[8*row +: 8], tile_act_out[8*row +: 8]));
                end
            end
        end
        tile_act_seen = tile_act_out;
    end

    // -----------------------------------------------------------------------
    // Waits
    // -----------------------------------------------------------------------

    task wait_cycles;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(posedge clk);
        end
    endtask

    task wait_pclk;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(posedge pclk);
        end
    endtask

    task wait_until_cycle;
        input integer target;
        begin
            while (cycle < target)
                @(posedge clk);
        end
    endtask

    // Tokens taken, every expected beat delivered and no job open
    task wait_idle;
        input integer timeout;
        integer start;
        begin
            start = cycle;
            while (stimulus_pending(0) || job_open || pass_open || expected_head != expected_tail) begin
                @(posedge clk);
                if (cycle - start > timeout)
                    fatal($sformatf("timeout: %0d tokens queued, %0d beats queued, job open %b, %0d result beats outstanding",
                                    (token_tail - token_head + TOKEN_DEPTH) % TOKEN_DEPTH,
                                    (beat_tail - beat_head + WEIGHT_DEPTH) % WEIGHT_DEPTH, job_open,
                                    (expected_tail - expected_head + RESULT_DEPTH) % RESULT_DEPTH));
            end
            wait_cycles(4);
        end
    endtask

    task wait_beats_taken;
        input integer timeout;
        integer start;
        begin
            start = cycle;
            while (command_head != command_tail || beat_head != beat_tail) begin
                @(posedge clk);
                if (cycle - start > timeout)
                    fatal($sformatf("timeout: %0d weight beats not taken", (beat_tail - beat_head + WEIGHT_DEPTH) % WEIGHT_DEPTH));
            end
        end
    endtask

    task wait_finals_started;
        input integer count;
        input integer timeout;
        integer start;
        begin
            start = cycle;
            while (finals_started < count) begin
                @(posedge clk);
                if (cycle - start > timeout)
                    fatal("timeout waiting for a final pass to start");
            end
        end
    endtask

    task wait_jobs_ended;
        input integer count;
        input integer timeout;
        integer start;
        begin
            start = cycle;
            while (jobs_ended < count) begin
                @(posedge clk);
                if (cycle - start > timeout)
                    fatal("timeout waiting for a job to end");
            end
        end
    endtask

    task wait_results_seen;
        input integer count;
        input integer timeout;
        integer start;
        begin
            start = cycle;
            while (results_seen < count) begin
                @(posedge clk);
                if (cycle - start > timeout)
                    fatal("timeout waiting for result beats");
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Stimulus queues
    // -----------------------------------------------------------------------

    task push_token;
        input [127:0] data;
        input [4:0]   slot;
        input         last;
        input         final_flag;
        input integer gap;
        begin
            if ((token_tail + 1) % TOKEN_DEPTH == token_head)
                fatal("bench error: token queue full");
            token_data[token_tail]  = data;
            token_slot[token_tail]  = slot;
            token_last[token_tail]  = last;
            token_final[token_tail] = final_flag;
            token_gap[token_tail]   = gap;
            token_tail = (token_tail + 1) % TOKEN_DEPTH;
        end
    endtask

    task push_beat;
        input [1:0]   dest;
        input [7:0]   user;
        input [511:0] data;
        input         last;
        input integer gap;
        begin
            if ((beat_tail + 1) % WEIGHT_DEPTH == beat_head)
                fatal("bench error: weight queue full");
            beat_data[beat_tail] = data;
            beat_dest[beat_tail] = dest;
            beat_user[beat_tail] = user;
            beat_last[beat_tail] = last;
            beat_gap[beat_tail]  = gap;
            beat_tail = (beat_tail + 1) % WEIGHT_DEPTH;
        end
    endtask

    task queue_command;
        input integer    op;
        input [31:0]     first;
        input [31:0]     second;
        input integer    third;
        input integer    fourth;
        begin
            if ((command_tail + 1) % COMMAND_DEPTH == command_head)
                fatal("bench error: command queue full");
            command_op[command_tail]     = op;
            command_first[command_tail]  = first;
            command_second[command_tail] = second;
            command_third[command_tail]  = third;
            command_fourth[command_tail] = fourth;
            command_tail = (command_tail + 1) % COMMAND_DEPTH;
        end
    endtask

    function stimulus_pending;
        input integer unused;
        begin
            stimulus_pending = command_head != command_tail || beat_head != beat_tail || token_head != token_tail;
        end
    endfunction

    // Commands used by the tests
    task push_up_beat;
        input [7:0] user;
        input       last;
        begin
            queue_command(OP_UP_BEAT, user, last, 0, 0);
        end
    endtask

    task push_up_slot;
        input integer slot;
        begin
            queue_command(OP_UP_SLOTS, 32'd1 << slot, 0, beat_gap_percent, 0);
        end
    endtask

    task push_up_slots;
        input [31:0] slots;
        begin
            queue_command(OP_UP_SLOTS, slots, 0, beat_gap_percent, 0);
        end
    endtask

    task push_none_beat;
        input [7:0] user;
        input       last;
        begin
            queue_command(OP_NONE_BEAT, user, last, 0, 0);
        end
    endtask

    task push_set_part;
        input [7:0]  pairs;
        input [31:0] slots;
        input        close;
        integer bank;
        begin
            bank = sets_pushed % 2;
            pushed_pairs[bank] = pushed_pairs[bank] | pairs;
            pushed_slots[bank] = pushed_slots[bank] | slots;
            if (close)
                sets_pushed = sets_pushed + 1;
            queue_command(OP_SET, {23'd0, close, pairs}, slots, beat_gap_percent, 0);
        end
    endtask

    task push_set;
        input [7:0]  pairs;
        input [31:0] slots;
        begin
            push_set_part(pairs, slots, 1'b1);
        end
    endtask

    // A partial set writes what the test picks plus whatever its bank still lacks
    task push_partial_set;
        input [7:0]  pairs;
        input [31:0] slots;
        input [31:0] pool;
        integer bank;
        begin
            bank = sets_pushed % 2;
            pairs = pairs | ~pushed_pairs[bank];
            slots = (slots | ~pushed_slots[bank]) & pool;
            if (pairs == 8'd0 && slots == 32'd0)
                pairs = 8'h01;
            push_set_part(pairs, slots, 1'b1);
        end
    endtask

    task plan_slots;
        input [31:0] pool;
        begin
            queue_command(OP_PLAN, pool, 0, 0, 0);
        end
    endtask

    // One pass of tokens. With change_percent above 0, some tokens of a
    // later pass present another slot than in the first pass.
    task push_pass;
        input integer count;
        input         final_flag;
        input         last_flag;
        input [31:0]  pool;
        input integer change_percent;
        begin
            queue_command(OP_PASS, {final_flag, last_flag, 30'd0} | count, pool, change_percent, token_bubble_percent);
        end
    endtask

    // Sets and tokens of one job, lengths from plan_length
    task push_job;
        input integer passes;
        input [31:0]  pool;
        input integer change_percent;
        integer pass;
        begin
            plan_slots(pool);
            for (pass = 0; pass < passes; pass = pass + 1)
                push_set(8'hFF, pool);
            for (pass = 0; pass < passes; pass = pass + 1)
                push_pass(plan_length[pass], pass == passes - 1, 1'b1, pool, pass == 0 ? 0 : change_percent);
        end
    endtask

    task push_uniform_job;
        input integer tokens;
        input integer passes;
        input [31:0]  pool;
        integer pass;
        begin
            for (pass = 0; pass < passes; pass = pass + 1)
                plan_length[pass] = tokens;
            push_job(passes, pool, 0);
        end
    endtask

    // Expansion in the core driver
    function integer random_gap;
        input integer percent;
        begin
            if (percent > 0 && random_below(100) < percent)
                random_gap = 1 + random_below(3);
            else
                random_gap = 0;
        end
    endfunction

    function [4:0] random_slot_of;
        input [31:0] pool;
        integer pick;
        integer count;
        integer slot;
        begin
            count = 0;
            for (slot = 0; slot < slot_count; slot = slot + 1)
                count = count + pool[slot];
            pick = random_below(count);
            random_slot_of = 0;
            for (slot = slot_count - 1; slot >= 0; slot = slot - 1)
                if (pool[slot]) begin
                    if (pick == 0)
                        random_slot_of = slot;
                    pick = pick - 1;
                end
        end
    endfunction

    task expand_command;
        input integer    op;
        input [31:0]     first;
        input [31:0]     second;
        input integer    third;
        input integer    fourth;
        integer index;
        integer remaining;
        integer count;
        reg [4:0] slot;
        begin
            case (op)
                OP_UP_BEAT:
                    push_beat(DEST_UP, first[7:0], random_512(0), second[0], 0);
                OP_NONE_BEAT:
                    push_beat(DEST_NONE, first[7:0], random_512(0), second[0], 0);
                OP_UP_SLOTS:
                    for (index = 0; index < 8*slot_count; index = index + 1)
                        if (first[index / 8])
                            push_beat(DEST_UP, index, random_512(0), random_word(0), random_gap(third));

                // Base beats first, because they travel furthest into the array
                OP_SET: begin
                    remaining = 0;
                    for (index = 0; index < pair_count; index = index + 1)
                        remaining = remaining + first[index];
                    for (index = 0; index < slot_count; index = index + 1)
                        remaining = remaining + second[index];
                    for (index = 0; index < pair_count + slot_count; index = index + 1)
                        if (index < pair_count ? first[index] : second[index - pair_count]) begin
                            remaining = remaining - 1;
                            push_beat(index < pair_count ? DEST_BASE : DEST_SLICE,
                                      index < pair_count ? {random_word(0) & 32'hF8} | index
                                                         : {random_word(0) & 32'hE0} | (index - pair_count),
                                      random_512(0), first[8] && remaining == 0, random_gap(third));
                        end
                end

                OP_PLAN:
                    for (index = 0; index < table_count; index = index + 1)
                        plan_slot[index] = random_slot_of(first);

                OP_PASS: begin
                    count = first[29:0];
                    for (index = 0; index < count; index = index + 1) begin
                        slot = plan_slot[index % 64];
                        if (third > 0 && random_below(100) < third)
                            slot = random_slot_of(second);
                        push_token(random_128(0), slot, first[30] && index == count - 1, first[31],
                                   random_gap(fourth));
                    end
                end
                default:
                    fatal("bench error: unknown command");
            endcase
        end
    endtask

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    // rst_n falls at the next falling edge
    task lower_rst_n;
        begin
            rst_n_target = 1'b0;
            flush_request = 1'b1;
            sets_pushed = 0;
            pushed_pairs[0] = 8'd0;
            pushed_pairs[1] = 8'd0;
            pushed_slots[0] = 32'd0;
            pushed_slots[1] = 32'd0;
        end
    endtask

    task begin_core_reset;
        begin
            @(posedge clk);
            lower_rst_n;
            @(posedge clk);
        end
    endtask

    // Release after the low time
    task end_core_reset;
        input integer fall_cycle;
        input integer length;
        begin
            wait_until_cycle(fall_cycle + length);
            rst_n_target = 1'b1;
            @(posedge clk);
        end
    endtask

    task core_reset;
        input integer length;
        integer fall;
        begin
            begin_core_reset;
            fall = cycle;
            end_core_reset(fall, length);
        end
    endtask

    task apb_reset;
        input integer length;
        begin
            @(posedge pclk);
            presetn_target = 1'b0;
            wait_pclk(length);
            presetn_target = 1'b1;
            @(posedge pclk);
        end
    endtask

    // -----------------------------------------------------------------------
    // APB accesses
    // -----------------------------------------------------------------------

    task apb_issue;
        input         write;
        input [11:0]  address;
        input [31:0]  data;
        begin
            if (apb_started != apb_requests)
                fatal("bench error: APB request issued while another waits");
            request_write   = write;
            request_address = address;
            request_data    = data;
            apb_requests    = apb_requests + 1;
        end
    endtask

    task apb_wait;
        integer count;
        begin
            count = 0;
            while (apb_finished < apb_requests) begin
                @(posedge pclk);
                count = count + 1;
                if (count > APB_TIMEOUT + 20)
                    fatal("APB master: access never finished");
            end
        end
    endtask

    function mapped;
        input [11:0] address;
        begin
            mapped = address[11:2] <= 10'd3 || (address[11:2] >= 10'd64 && address[11:2] < 10'd96);
        end
    endfunction

    task apb_access;
        input         write;
        input [11:0]  address;
        input [31:0]  data;
        begin
            apb_issue(write, address, data);
            apb_wait;
            if (apb_check_map && !apb_aborted && apb_error !== !mapped(address))
                report_error($sformatf("APB %s %h: apb_pslverr %b, expected %b", write ? "write" : "read",
                                       address, apb_error, !mapped(address)));
        end
    endtask

    task apb_write;
        input [11:0] address;
        input [31:0] data;
        begin
            apb_access(1'b1, address, data);
        end
    endtask

    task apb_read_check;
        input [11:0] address;
        input [31:0] expected;
        begin
            apb_access(1'b0, address, 32'd0);
            if (apb_data !== expected)
                report_error($sformatf("APB read %h: %h, expected %h", address, apb_data, expected));
        end
    endtask

    task write_shifts;
        input [31:0] slots;
        input integer low;
        input integer span;
        integer slot;
        begin
            for (slot = 0; slot < slot_count; slot = slot + 1)
                if (slots[slot])
                    apb_write(ADDR_SHIFT + 4*slot, low + random_below(span) | (random_word(0) & 32'hFFFFFFE0));
        end
    endtask

    function [31:0] status_value;
        input job;
        input drain;
        begin
            status_value = {22'd0, drain, job, 6'd0, bad_dest_flag, len_mismatch_flag};
        end
    endfunction

    // -----------------------------------------------------------------------
    // Test: sustained workload
    // -----------------------------------------------------------------------

    task test_workload;
        integer job;
        integer tokens_before;
        integer cycles_before;
        integer start_ns;
        real    rate;
        begin
            vector_mode = 0;
            token_bubble_percent = 0;
            beat_gap_percent = 0;
            fork
                write_shifts(32'hFFFFFFFF, 5, 6);
                begin
                    push_up_slots(32'hFFFFFFFF);
                    wait_beats_taken(2000);
                end
            join
            tokens_before = window_tokens;
            cycles_before = window_cycles;
            start_ns = $realtime;
            $display("FIGURE window_start_ns %0d", start_ns);
            for (job = 0; job < 3; job = job + 1)
                push_uniform_job(64, 4, 32'hFFFFFFFF);
            wait_jobs_ended(3, 6000);
            $display("FIGURE window_end_ns %0d", $realtime);
            wait_idle(4000);
            rate = 1.0 * (window_tokens - tokens_before) / (window_cycles - cycles_before);
            $display("workload: %0d tokens in %0d cycles", window_tokens - tokens_before, window_cycles - cycles_before);
            $display("FIGURE rows_per_cycle %0.4f", rate);
            checks_ordering = checks_ordering + 1;
            if (rate < 0.99)
                report_error($sformatf("rows_per_cycle %0.4f is below 0.99", rate));
        end
    endtask

    // -----------------------------------------------------------------------
    // Test: short passes and late sets
    // -----------------------------------------------------------------------

    task test_short_passes;
        integer job;
        begin
            write_shifts(32'hFFFFFFFF, 4, 8);
            push_up_slots(32'hFFFFFFFF);
            token_bubble_percent = 0;
            for (job = 0; job < 2; job = job + 1)
                push_uniform_job(16, 3, 32'hFFFFFFFF);
            for (job = 0; job < 2; job = job + 1)
                push_uniform_job(32, 3, 32'hFFFFFFFF);
            wait_idle(6000);

            // Tokens waiting while the weight stream starts late
            plan_slots(32'hFFFFFFFF);
            push_pass(64, 1'b1, 1'b1, 32'hFFFFFFFF, 0);
            wait_cycles(30);
            push_set(8'hFF, 32'hFFFFFFFF);
            wait_idle(3000);

            // Same with a three-pass job of 16 tokens
            plan_slots(32'hFFFFFFFF);
            push_pass(16, 1'b0, 1'b1, 32'hFFFFFFFF, 0);
            push_pass(16, 1'b0, 1'b1, 32'hFFFFFFFF, 0);
            push_pass(16, 1'b1, 1'b1, 32'hFFFFFFFF, 0);
            wait_cycles(30);
            push_set(8'hFF, 32'hFFFFFFFF);
            push_set(8'hFF, 32'hFFFFFFFF);
            push_set(8'hFF, 32'hFFFFFFFF);
            wait_idle(3000);
        end
    endtask

    // -----------------------------------------------------------------------
    // Test: pass lengths
    // -----------------------------------------------------------------------

    task run_lengths;
        input integer passes;
        input integer length0;
        input integer length1;
        input integer length2;
        input [31:0]  pool;
        begin
            plan_length[0] = length0;
            plan_length[1] = length1;
            plan_length[2] = length2;
            push_job(passes, pool, 0);
            wait_idle(2500);
        end
    endtask

    task test_pass_lengths;
        reg [31:0] pool;
        integer passes_before;
        begin
            pool = 32'h8001_0421;
            write_shifts(pool, 3, 6);
            push_up_slots(pool);
            token_bubble_percent = 0;

            // Passes of 1, 2, L and L+1 tokens
            run_lengths(3, 1, 1, 1, pool);
            run_lengths(3, 2, 2, 2, pool);
            run_lengths(3, 3, 3, 3, pool);
            run_lengths(1, 1, 0, 0, pool);
            apb_read_check(ADDR_STATUS, 32'd0);

            // One-token final passes
            run_lengths(2, 2, 1, 0, pool);
            apb_read_check(ADDR_STATUS, 32'd1);
            apb_write(ADDR_STATUS, 32'h1);
            run_lengths(2, 64, 1, 0, pool);
            apb_read_check(ADDR_STATUS, 32'd1);
            apb_read_check(ADDR_TOKENS, 64);
            apb_write(ADDR_STATUS, 32'h1);
            apb_read_check(ADDR_STATUS, 32'd0);

            // 65 tokens without act_last. The pass ends at the 64th token, and
            // act_ready must fall there because the next set comes late.
            plan_slots(pool);
            push_set(8'hFF, pool);
            push_pass(64, 1'b0, 1'b0, pool, 0);
            push_pass(1, 1'b1, 1'b1, pool, 0);
            passes_before = pass_index;
            while (pass_index == passes_before)
                @(posedge clk);
            wait_cycles(24);
            push_set(8'hFF, pool);
            wait_idle(2500);
            apb_write(ADDR_STATUS, 32'h1);

            // Later pass longer than the first
            run_lengths(2, 3, 5, 0, pool);
            apb_read_check(ADDR_STATUS, 32'd1);
            apb_read_check(ADDR_TOKENS, 3);
            apb_write(ADDR_STATUS, 32'h1);
            apb_read_check(ADDR_STATUS, 32'd0);

            // Later pass shorter than the first
            run_lengths(3, 5, 3, 5, pool);
            apb_read_check(ADDR_STATUS, 32'd1);
            apb_write(ADDR_STATUS, 32'hFFFFFFFF);
            apb_read_check(ADDR_STATUS, 32'd0);

            // Back-to-back full passes and a one-token final pass
            run_lengths(3, 64, 64, 1, pool);
            run_lengths(2, 3, 1, 0, pool);
            apb_read_check(ADDR_PASSES, passes_ended);
            apb_read_check(ADDR_TOKENS, 3);
            apb_read_check(ADDR_STATUS, status_value(0, 0));
        end
    endtask

    // -----------------------------------------------------------------------
    // Test: core reset in mid-traffic
    // -----------------------------------------------------------------------

    // Resets the core at once, with an APB access inside the reset, and
    // checks the first job after it. The first pass is queued before rst_n
    // rises, so its valids are up in the first cycle after the reset.
    task cut_and_verify;
        input integer slot;
        input integer access;
        integer fall;
        integer apb_start;
        reg [31:0] pool;
        begin
            pool = 32'd1 << slot;
            begin_core_reset;
            fall = cycle;

            // Post-reset traffic queued during the reset
            push_up_slot(slot);
            plan_slots(pool);
            push_set(8'hFF, pool | 32'h0000_0100);
            push_set(8'hFF, pool);
            push_pass(2, 1'b0, 1'b1, pool, 0);

            // An access that the APB side sees inside the core reset
            apb_start = fall + (35.0 / clk_period_ns);
            wait_until_cycle(apb_start);
            apb_check_map = 1'b0;
            if (access % 2 == 0)
                apb_issue(1'b1, ADDR_SHIFT + 4*slot, 32'h1F);
            else
                apb_issue(1'b0, ADDR_SHIFT + 4*slot, 32'd0);
            end_core_reset(fall, reset_cycles);
            apb_wait;
            if (apb_error !== 1'b1 || (access % 2 == 1 && apb_data !== 32'd0))
                report_error($sformatf("APB access in core reset: pslverr %b prdata %h, expected 1 and 0",
                                       apb_error, apb_data));

            // An access in the first pclk cycle after the reset
            apb_access(1'b0, ADDR_SHIFT + 4*slot, 32'd0);
            if (apb_data !== 32'd0)
                report_error($sformatf("SHIFT[%0d] after core reset: %h, expected 0", slot, apb_data));
            apb_check_map = 1'b1;
            apb_write(ADDR_SHIFT + 4*slot, 2 + slot % 7);
            apb_read_check(ADDR_SHIFT + 4*slot, 2 + slot % 7);
            push_pass(2, 1'b1, 1'b1, pool, 0);
            if (sink_mode == 2) begin
                wait_jobs_ended(jobs_ended + 1, 1000);
                wait_cycles(80);
                sink_mode = 0;
            end
            wait_idle(1500);
        end
    endtask

    task test_core_reset;
        integer offset;
        integer start;
        integer slot;
        reg [31:0] pool;
        begin
            slot = 5;
            pool = 32'd1 << slot;
            apb_write(ADDR_SHIFT + 4*slot, 6);
            beat_gap_percent = 15;

            // Cut in each cycle of the U beats, two weight sets and a pass
            for (offset = 0; offset < 32; offset = offset + 1) begin
                slot = (offset * 7) % 32;
                pool = 32'd1 << slot;
                push_up_slot(slot);
                plan_slots(pool);
                push_set(8'hFF, pool);
                push_set(8'hFF, pool);
                push_pass(4, 1'b0, 1'b1, pool, 0);
                push_pass(4, 1'b1, 1'b1, pool, 0);
                start = cycle;
                wait_until_cycle(start + offset);
                cut_and_verify(slot, offset);
            end

            // Cut in each cycle of a token's four-beat drain. In odd cycles the
            // sink also stalls from the cut until well into the next drain, so
            // that a reset ending with res_tready at 0 must still leave the
            // result queue two entries deep.
            for (offset = 0; offset < 20; offset = offset + 1) begin
                slot = (offset * 5 + 3) % 32;
                pool = 32'd1 << slot;
                push_up_slot(slot);
                plan_slots(pool);
                push_set(8'hFF, pool);
                push_pass(3, 1'b1, 1'b1, pool, 0);
                start = results_seen;
                wait_results_seen(start + 4, 1000);
                wait_cycles(offset);
                if (offset % 2 == 1)
                    sink_mode = 2;
                cut_and_verify(slot, offset + 1);
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Test: APB reset and the crossing
    // -----------------------------------------------------------------------

    task test_apb_reset;
        integer offset;
        integer fall;
        integer round;
        integer presetn_delay;
        integer presetn_length;
        integer rst_delay;
        integer rst_length;
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg        write_finished;
        reg        write_error;
        begin
            apb_write(ADDR_SHIFT + 4*8, 5'h11);
            apb_write(ADDR_SHIFT + 4*10, 5'h0A);
            old_value = 5'h03;
            apb_write(ADDR_SHIFT + 4*9, old_value);

            // presetn alone in each pclk cycle of a write's crossing, at drifting phases
            for (offset = 0; offset < 72; offset = offset + 3) begin
                new_value = (old_value + 7) % 32;
                apb_issue(1'b1, ADDR_SHIFT + 4*9, new_value);
                while (apb_started < apb_requests)
                    @(posedge clk);
                wait_until_cycle(apb_setup_cycle + offset);
                @(posedge pclk);
                presetn_target = 1'b0;
                @(posedge pclk);
                write_finished = !apb_aborted;
                write_error = apb_error;
                apb_wait;
                wait_pclk(reset_pclk_cycles - 1);
                presetn_target = 1'b1;
                apb_access(1'b0, ADDR_SHIFT + 4*9, 32'd0);
                checks_registers = checks_registers + 1;
                if (apb_error !== 1'b0)
                    report_error("APB read in the first cycle after presetn: apb_pslverr");
                if (apb_data !== old_value && apb_data !== new_value)
                    report_error($sformatf("SHIFT[9] after presetn cut at %0d: %h, expected %h or %h",
                                           offset, apb_data, old_value, new_value));
                if (write_finished && !write_error && apb_data !== new_value)
                    report_error("SHIFT[9] lost a write that completed before presetn");
                apb_read_check(ADDR_SHIFT + 4*8, 5'h11);
                apb_read_check(ADDR_SHIFT + 4*10, 5'h0A);
                apb_read_check(ADDR_STATUS, 32'd0);
                old_value = (new_value + 3) % 32;
                apb_write(ADDR_SHIFT + 4*9, old_value);
                apb_read_check(ADDR_SHIFT + 4*9, old_value);
            end

            // rst_n alone in each clk cycle of a write's crossing
            for (offset = 0; offset < 72; offset = offset + 1) begin
                new_value = 1 + (offset % 31);
                apb_check_map = 1'b0;
                apb_issue(1'b1, ADDR_SHIFT + 4*9, new_value);
                while (apb_started < apb_requests)
                    @(posedge clk);
                wait_until_cycle(apb_setup_cycle + offset);
                begin_core_reset;
                fall = cycle;
                end_core_reset(fall, reset_cycles);
                apb_wait;
                write_error = apb_error;
                write_finished = apb_done_cycle < fall && !write_error;
                apb_access(1'b0, ADDR_SHIFT + 4*9, 32'd0);
                checks_registers = checks_registers + 1;
                if (apb_data !== 32'd0 && !(apb_data === new_value && write_error === 1'b0 && !write_finished))
                    report_error($sformatf("SHIFT[9] after rst_n cut at %0d: %h, expected 0%s", offset, apb_data,
                                           write_finished ? ", since the write completed before the reset" : " or the new value"));
                if (apb_error === 1'b1 && apb_data !== 32'd0)
                    report_error("APB read with apb_pslverr returned data");
                apb_check_map = 1'b1;
                wait_pclk(4);
                apb_read_check(ADDR_SHIFT + 4*8, 32'd0);
                apb_read_check(ADDR_SHIFT + 4*10, 32'd0);
                apb_write(ADDR_SHIFT + 4*9, new_value ^ 5'h15);
                apb_read_check(ADDR_SHIFT + 4*9, new_value ^ 5'h15);
            end

            // Neither reset may replay the last write. A W1C replay after
            // presetn would clear BAD_DEST, and a SHIFT replay after rst_n
            // would bring the value back. Both handshake parities are tried.
            for (round = 0; round < 4; round = round + 1) begin
                if (round % 2 == 1)
                    apb_read_check(ADDR_ID, ID_VALUE);
                if (round < 2) begin
                    apb_write(ADDR_STATUS, 32'h2);
                    push_none_beat(8'h00, 1'b0);
                    wait_beats_taken(200);
                    wait_cycles(8);
                    apb_reset(reset_pclk_cycles);
                    apb_read_check(ADDR_STATUS, status_value(0, 0));
                    wait_pclk(8);
                    apb_read_check(ADDR_STATUS, status_value(0, 0));
                end else begin
                    apb_write(ADDR_SHIFT + 4*9, 5'h19);
                    core_reset(reset_cycles);
                    wait_pclk(6);
                    apb_read_check(ADDR_SHIFT + 4*9, 32'd0);
                    wait_pclk(8);
                    apb_read_check(ADDR_SHIFT + 4*9, 32'd0);
                end
            end

            // Both resets, overlapping at random
            for (round = 0; round < 6; round = round + 1) begin
                apb_write(ADDR_SHIFT + 4*9, 5'h1E);
                apb_write(ADDR_SHIFT + 4*8, 5'h11);
                new_value = 5'h07;
                apb_check_map = 1'b0;
                apb_issue(1'b1, ADDR_SHIFT + 4*9, new_value);
                rst_delay = random_below(60);
                rst_length = reset_cycles + random_below(40);
                presetn_delay = random_below(6);
                presetn_length = reset_pclk_cycles + random_below(4);
                fork
                    begin
                        wait_cycles(rst_delay);
                        core_reset(rst_length);
                    end
                    begin
                        wait_pclk(presetn_delay);
                        apb_reset(presetn_length);
                    end
                join
                apb_wait;
                apb_access(1'b0, ADDR_ID, 32'd0);
                if (apb_data !== ID_VALUE && !(apb_error === 1'b1 && apb_data === 32'd0))
                    report_error($sformatf("ID read just after both resets: %h with apb_pslverr %b", apb_data, apb_error));
                wait_pclk(4);
                apb_access(1'b0, ADDR_SHIFT + 4*9, 32'd0);
                if (apb_data !== 32'd0 && apb_data !== new_value)
                    report_error($sformatf("SHIFT[9] after both resets: %h", apb_data));
                apb_check_map = 1'b1;
                apb_read_check(ADDR_SHIFT + 4*8, 32'd0);
                apb_read_check(ADDR_PASSES, 32'd0);
                apb_write(ADDR_SHIFT + 4*9, 5'h04);

                // The engine still runs a job
                push_up_slot(9);
                plan_slots(32'd1 << 9);
                push_set(8'hFF, 32'd1 << 9);
                push_pass(3, 1'b1, 1'b1, 32'd1 << 9, 0);
                wait_idle(1500);
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Test: up-projection beats against the drain
    // -----------------------------------------------------------------------

    task test_upproj;
        integer offset;
        integer slot;
        integer finals;
        reg [31:0] pool;
        begin
            slot = 13;
            pool = 32'd1 << slot;
            write_shifts(32'hFFFFFFFF, 3, 5);
            push_up_slot(slot);

            // Beat to the slot in use in every second cycle of a final pass and its drain
            for (offset = 0; offset < 64; offset = offset + 2) begin
                plan_slots(pool);
                push_set(8'hFF, pool);
                push_pass(2, 1'b1, 1'b1, pool, 0);
                finals = finals_started;
                wait_finals_started(finals + 1, 1000);
                wait_until_cycle(final_first_edge + offset);
                push_up_beat(slot*8 + offset % 8, 1'b0);
            end
            plan_slots(pool);
            push_set(8'hFF, pool);
            push_pass(2, 1'b1, 1'b1, pool, 0);
            wait_idle(2000);

            // Same word loaded twice before a job
            push_up_beat(slot*8 + 2, 1'b0);
            push_up_beat(slot*8 + 2, 1'b0);
            push_up_beat(slot*8 + 5, 1'b1);
            push_up_beat(slot*8 + 5, 1'b0);
            plan_slots(pool);
            push_set(8'hFF, pool);
            push_pass(4, 1'b1, 1'b1, pool, 0);
            wait_idle(2000);

            // A beat between the sets of a job applies to that job
            plan_slots(pool);
            push_set(8'hFF, pool);
            push_up_beat(slot*8 + 1, 1'b0);
            push_set(8'hFF, pool);
            push_pass(3, 1'b0, 1'b1, pool, 0);
            push_pass(3, 1'b1, 1'b1, pool, 0);
            wait_idle(2000);

            // A beat after the final set and before the final pass may go either way
            plan_slots(pool);
            push_set(8'hFF, pool);
            push_set(8'hFF, pool);
            push_pass(3, 1'b0, 1'b1, pool, 0);
            wait_beats_taken(1000);
            push_up_beat(slot*8 + 3, 1'b0);
            wait_beats_taken(500);
            push_pass(3, 1'b1, 1'b1, pool, 0);
            wait_idle(2000);
            plan_slots(pool);
            push_set(8'hFF, pool);
            push_pass(2, 1'b1, 1'b1, pool, 0);
            wait_idle(2000);
        end
    endtask

    // -----------------------------------------------------------------------
    // Test: vector bus through resets
    // -----------------------------------------------------------------------

    task test_vector_bus;
        begin
            vector_mode = 2;
            tile_mode = 1;
            wait_cycles(40);
            core_reset(reset_cycles);
            wait_cycles(20);
            apb_reset(reset_pclk_cycles);
            wait_cycles(20);
            fork
                core_reset(reset_cycles + 17);
                apb_reset(reset_pclk_cycles);
            join
            wait_cycles(40);
            vector_mode = 1;
            wait_cycles(40);
        end
    endtask

    // -----------------------------------------------------------------------
    // Test: registers
    // -----------------------------------------------------------------------

    task test_registers;
        integer slot;
        integer address;
        reg [31:0] pool;
        reg [31:0] value;
        integer start;
        integer expected_shift;
        begin
            // Reset values
            apb_read_check(ADDR_ID, ID_VALUE);
            apb_read_check(ADDR_STATUS, 32'd0);
            apb_read_check(ADDR_TOKENS, 32'd0);
            apb_read_check(ADDR_PASSES, 32'd0);
            for (slot = 0; slot < 32; slot = slot + 1)
                apb_read_check(ADDR_SHIFT + 4*slot, 32'd0);

            // Read and write, unused bits and byte offsets
            for (slot = 0; slot < 32; slot = slot + 1)
                apb_write(ADDR_SHIFT + 4*slot + slot % 4, 32'hFFFFFFE0 | (slot ^ 5'h0B));
            for (slot = 0; slot < 32; slot = slot + 1)
                apb_read_check(ADDR_SHIFT + 4*slot + (3 - slot % 4), slot ^ 5'h0B);

            // Read-only registers ignore writes
            apb_write(ADDR_ID, 32'h0);
            apb_write(ADDR_TOKENS, 32'hFFFFFFFF);
            apb_write(ADDR_PASSES, 32'hFFFFFFFF);
            apb_write(ADDR_STATUS, 32'hFFFFFFFF);
            apb_read_check(ADDR_ID, ID_VALUE);
            apb_read_check(ADDR_TOKENS, 32'd0);
            apb_read_check(ADDR_PASSES, 32'd0);
            apb_read_check(ADDR_STATUS, 32'd0);

            // Unmapped addresses answer with an error and change nothing
            apb_write(12'h010, 32'hFFFFFFFF);
            apb_write(12'h0FC, 32'hFFFFFFFF);
            apb_write(12'h180, 32'h1F);
            apb_write(12'h184, 32'h1F);
            apb_write(12'h904, 32'h1F);
            apb_write(12'h500, 32'h1F);
            apb_write(12'hFFC, 32'h1F);
            apb_write(12'h080, 32'h1F);
            apb_access(1'b0, 12'h014, 32'd0);
            apb_access(1'b0, 12'h200, 32'd0);
            apb_access(1'b0, 12'h904, 32'd0);
            apb_access(1'b0, 12'h1FC, 32'd0);
            apb_access(1'b0, 12'h800, 32'd0);
            for (slot = 0; slot < 4; slot = slot + 1)
                apb_read_check(ADDR_SHIFT + 4*slot, slot ^ 5'h0B);
            apb_read_check(ADDR_SHIFT + 4*31, 31 ^ 5'h0B);

            // BAD_DEST and its clear
            pool = 32'h0000_0441;
            push_none_beat(8'h00, 1'b1);
            wait_beats_taken(200);
            wait_cycles(10);
            apb_read_check(ADDR_STATUS, status_value(0, 0));
            apb_write(ADDR_STATUS, 32'h1);
            apb_read_check(ADDR_STATUS, status_value(0, 0));
            apb_write(ADDR_STATUS, 32'h2);
            apb_read_check(ADDR_STATUS, status_value(0, 0));

            // A tdest 3 beat inside a set neither ends nor joins it
            push_up_slots(pool);
            plan_slots(pool);
            push_set_part(8'h0F, 32'd0, 1'b0);
            push_none_beat(8'h04, 1'b1);
            push_set(8'hF0, pool);
            push_pass(5, 1'b1, 1'b1, pool, 0);
            wait_idle(2000);
            apb_read_check(ADDR_STATUS, status_value(0, 0));
            apb_read_check(ADDR_TOKENS, 5);
            apb_read_check(ADDR_PASSES, 1);

            // JOB between passes, then JOB and DRAIN with the drain stalled
            plan_slots(pool);
            push_set(8'hFF, pool);
            push_set(8'hFF, pool);
            push_pass(7, 1'b0, 1'b1, pool, 0);
            while (pass_index < 2)
                @(posedge clk);
            wait_cycles(40);
            apb_read_check(ADDR_STATUS, status_value(1, 0));
            apb_read_check(ADDR_TOKENS, 7);
            apb_read_check(ADDR_PASSES, 2);
            sink_mode = 2;
            push_pass(7, 1'b1, 1'b1, pool, 0);
            wait_jobs_ended(jobs_ended + 1, 1000);
            wait_cycles(120);
            apb_read_check(ADDR_STATUS, status_value(1, 1));
            apb_read_check(ADDR_PASSES, 3);

            // A SHIFT write during the drain waits for its end
            sink_mode = 0;
            start = results_seen;
            wait_results_seen(start + 1, 500);
            slot = job_slot[0];
            expected_shift = (shift_shadow[slot] + 9) % 32;
            apb_write(ADDR_SHIFT + 4*slot, expected_shift);
            checks_ordering = checks_ordering + 1;
            if (results_seen < start + 4*7 - 8)
                report_error($sformatf("SHIFT write during the drain completed after %0d of %0d beats",
                                       results_seen - start, 4*7));
            wait_idle(2000);
            wait_cycles(20);
            apb_read_check(ADDR_STATUS, status_value(0, 0));
            apb_read_check(ADDR_SHIFT + 4*slot, expected_shift);

            // The next job uses the new shift
            plan_slots(32'd1 << slot);
            push_set(8'hFF, pool);
            push_pass(3, 1'b1, 1'b1, pool, 0);
            wait_idle(2000);
            apb_read_check(ADDR_PASSES, 4);
            apb_read_check(ADDR_TOKENS, 3);

            // Back-to-back one-pass jobs with results taken in every eighth
            // cycle, so that the second job's pass ends before the first
            // job's last beat is taken. A SHIFT write that meets the first
            // drain is applied when DRAIN falls, before the second job's
            // token, and completes within the crossing's few pclk cycles,
            // not after the second drain (interface sections 9 and 10).
            sink_mode = 3;
            start = jobs_started;
            plan_slots(32'h0000_0041);
            push_set(8'hFF, pool);
            push_pass(7, 1'b1, 1'b1, pool, 0);
            plan_slots(32'h0000_0400);
            push_set(8'hFF, pool);
            push_pass(1, 1'b1, 1'b1, pool, 0);
            wait_jobs_ended(jobs_ended + 1, 1000);
            slot = job_slot[0];
            wait_results_seen(results_at_job_end + 1, 500);
            expected_shift = (shift_shadow[slot] + 5) % 32;
            apb_write(ADDR_SHIFT + 4*slot, expected_shift);
            checks_ordering = checks_ordering + 1;
            if (jobs_started == start + 2 && apb_done_cycle > job_first_edge + $rtoi(4 * 10.0 / clk_period_ns))
                report_error($sformatf("SHIFT write held over a drain completed %0d cycles after the next job's token",
                                       apb_done_cycle - job_first_edge));
            wait_idle(4000);
            sink_mode = 0;
            wait_cycles(20);
            apb_read_check(ADDR_STATUS, status_value(0, 0));
            apb_read_check(ADDR_SHIFT + 4*slot, expected_shift);
            apb_read_check(ADDR_PASSES, 6);
            apb_read_check(ADDR_TOKENS, 1);
        end
    endtask

    // -----------------------------------------------------------------------
    // Test: random jobs
    // -----------------------------------------------------------------------

    task test_random;
        integer job;
        integer passes;
        integer pass;
        integer tokens;
        reg [31:0] pool;
        reg [31:0] new_slots;
        begin
            pool = 32'd0;
            sink_mode = 1;
            for (job = 0; job < 8; job = job + 1) begin
                token_bubble_percent = random_below(30);
                beat_gap_percent = random_below(30);
                sink_percent = 30 + random_below(70);

                // New slots, their shifts and up-projection only while idle
                new_slots = 32'd0;
                if (job == 0 || random_below(2) == 0) begin
                    new_slots = random_word(0) & random_word(0) & random_word(0);
                    if (job == 0)
                        new_slots = new_slots | 32'h8000_0001;
                    wait_idle(3000);
                    write_shifts(new_slots, 0, 12);
                    push_up_slots(new_slots);
                    pool = pool | new_slots;
                end

                // Pass lengths, later ones sometimes different
                passes = 1 + random_below(3);
                tokens = random_below(4) == 0 ? 1 + random_below(64) : 1 + random_below(20);
                for (pass = 0; pass < passes; pass = pass + 1)
                    plan_length[pass] = random_below(6) == 0 ? 1 + random_below(64) : tokens;
                plan_length[0] = tokens;
                plan_slots(pool);
                for (pass = 0; pass < passes; pass = pass + 1)
                    if (sets_pushed >= 2 && random_below(3) == 0)
                        push_partial_set(random_word(0), random_word(0), pool);
                    else
                        push_set(8'hFF, pool);
                for (pass = 0; pass < passes; pass = pass + 1)
                    push_pass(plan_length[pass], pass == passes - 1, 1'b1, pool, pass == 0 ? 0 : 10);
            end
            wait_idle(4000);
            apb_read_check(ADDR_PASSES, passes_ended);
            apb_read_check(ADDR_TOKENS, tokens_register);
            apb_read_check(ADDR_STATUS, status_value(0, 0));
        end
    endtask

    // -----------------------------------------------------------------------
    // Test: cases written by the reference model
    // -----------------------------------------------------------------------

    task test_model_cases;
        integer index;
        integer slot;
        begin
            for (index = 0; index < CASE_DEPTH; index = index + 1) begin
                case_weight[index] = 528'd0;
                case_token[index] = 144'd0;
                case_result[index] = 260'd0;
            end
            for (index = 0; index < slot_count; index = index + 1)
                case_shift[index] = 8'd0;
            $readmemh("tests/cases/model_shift.hex", case_shift);
            $readmemh("tests/cases/model_weights.hex", case_weight);
            $readmemh("tests/cases/model_tokens.hex", case_token);
            $readmemh("tests/cases/model_results.hex", case_result);
            if (case_weight[0][527] !== 1'b1 || case_token[0][143] !== 1'b1 || case_result[0][259] !== 1'b1)
                fatal("model cases: tests/cases files missing or empty");

            for (slot = 0; slot < 32; slot = slot + 1)
                if (case_shift[slot] != 0)
                    apb_write(ADDR_SHIFT + 4*slot, case_shift[slot]);
            case_mode = 1'b1;
            case_result_index = 0;
            for (index = 0; case_weight[index][527]; index = index + 1)
                push_beat(case_weight[index][525:524], case_weight[index][523:516], case_weight[index][511:0],
                          case_weight[index][526], case_weight[index][515:512]);
            for (index = 0; case_token[index][143]; index = index + 1)
                push_token(case_token[index][127:0], case_token[index][132:128], case_token[index][141],
                           case_token[index][142], case_token[index][139:136]);
            wait_idle(8000);
            checks_model = checks_model + 1;
            if (case_result[case_result_index][259] !== 1'b0)
                report_error($sformatf("model cases: %0d result beats seen, the model wrote more", case_result_index));
        end
    endtask

    // -----------------------------------------------------------------------
    // Test: resets with test_mode at 1
    // -----------------------------------------------------------------------

    // Wait states of an ID read that is set up in the pclk cycle in which
    // presetn rises after a reset of minimum length
    task read_after_apb_reset;
        output integer waits;
        begin
            @(posedge pclk);
            presetn_target = 1'b0;
            wait_pclk(reset_pclk_cycles);
            apb_issue(1'b0, ADDR_ID, 32'd0);
            presetn_target = 1'b1;
            apb_wait;
            waits = apb_waits;
            checks_registers = checks_registers + 1;
            if (apb_aborted || apb_error !== 1'b0 || apb_data !== ID_VALUE)
                report_error($sformatf("ID read right after presetn: %h with apb_pslverr %b", apb_data, apb_error));
        end
    endtask

    task test_test_mode;
        integer functional_waits;
        integer direct_waits;
        integer start;
        integer fall;
        integer slot;
        reg [31:0] pool;
        begin
            slot = 12;
            pool = 32'd1 << slot;

            // APB reset behind its synchronizer
            read_after_apb_reset(functional_waits);

            // Scan capture
            @(negedge clk);
            test_mode = 1'b1;
            wait_cycles(8);

            // APB reset straight from presetn. The same read then waits two
            // pclk cycles less, the delay of the two synchronizer stages.
            read_after_apb_reset(direct_waits);
            checks_registers = checks_registers + 1;
            if (functional_waits - direct_waits != 2)
                report_error($sformatf("ID read right after presetn: %0d wait states with test_mode at 1 and %0d at 0, expected 2 fewer at 1",
                                       direct_waits, functional_waits));
            apb_write(ADDR_SHIFT + 4*slot, 5'h09);
            apb_read_check(ADDR_SHIFT + 4*slot, 5'h09);

            // Core reset straight from rst_n, cutting a pass credit
            push_up_slot(slot);
            plan_slots(pool);
            push_set(8'hFF, pool);
            start = cycle;
            while (act_ready !== 1'b1) begin
                @(posedge clk);
                if (cycle - start > 400)
                    fatal("act_ready did not rise after the weight set");
            end
            lower_rst_n;
            @(posedge clk);
            fall = cycle;
            checks_handshake = checks_handshake + 1;
            if (act_ready !== 1'b0 || wl_tready !== 1'b0 || res_tvalid !== 1'b0)
                report_error($sformatf("act_ready %b wl_tready %b res_tvalid %b in the cycle in which rst_n fell with test_mode at 1, expected 0",
                                       act_ready, wl_tready, res_tvalid));

            // First job after the reset
            push_up_slot(slot);
            plan_slots(pool);
            push_set(8'hFF, pool);
            end_core_reset(fall, reset_cycles);
            wait_pclk(4);
            apb_read_check(ADDR_SHIFT + 4*slot, 32'd0);
            apb_write(ADDR_SHIFT + 4*slot, 5'h06);
            push_pass(3, 1'b1, 1'b1, pool, 0);
            wait_idle(1500);

            @(negedge clk);
            test_mode = 1'b0;
            wait_cycles(8);
        end
    endtask

    // -----------------------------------------------------------------------
    // Main sequence
    // -----------------------------------------------------------------------

    initial begin : main
        integer i;

        // Every input driven from time 0, both resets low
        rst_n = 1'b0;
        presetn = 1'b0;
        rst_n_target = 1'b0;
        presetn_target = 1'b0;
        flush_request = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'd0;
        act_valid = 1'b0;
        act_data = 128'd0;
        act_slot = 5'd0;
        act_last = 1'b0;
        act_final = 1'b0;
        wl_tvalid = 1'b0;
        wl_tdata = 512'd0;
        wl_tlast = 1'b0;
        wl_tdest = 2'd0;
        wl_tuser = 8'd0;
        res_tready = 1'b0;
        vb_in_valid = 1'b0;
        vb_in_data = 512'd0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 0.8333;
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
        junk_state = 64'hD1B5_4A32_D192_ED03 ^ {seed, 32'd0};
        for (i = 0; i < 8; i = i + 1)
            random_state = random_state ^ (random_state << 13) ^ (random_word(0) >> 3);

        // Minimum reset length
        reset_cycles = 64;
        if (reset_cycles * clk_period_ns < 40.0)
            reset_cycles = $rtoi(40.0 / clk_period_ns) + 1;
        reset_pclk_cycles = $rtoi(reset_cycles * clk_period_ns / 10.0);
        if (reset_pclk_cycles * 10.0 < reset_cycles * clk_period_ns)
            reset_pclk_cycles = reset_pclk_cycles + 1;

        pair_count = 8;
        slot_count = 32;
        row_count = 16;
        output_count = 32;
        rank_count = 4;
        beat_count = 4;
        word_count = 256;
        table_count = 64;
        stop_request = 1'b0;
        cycle = 0;
        watchdog_cycles = 120000;
        error_count = 0;
        checks_results = 0;
        checks_handshake = 0;
        checks_ordering = 0;
        checks_registers = 0;
        checks_vector = 0;
        checks_model = 0;
        checks_tile = 0;
        command_head = 0;
        command_tail = 0;
        token_head = 0;
        token_tail = 0;
        token_wait = 0;
        token_gap_loaded = 1'b0;
        beat_head = 0;
        beat_tail = 0;
        beat_wait = 0;
        beat_gap_loaded = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            history_valid[i] = 1'b0;
            history_data[i] = 128'd0;
        end
        for (i = 0; i < 4; i = i + 1) begin
            vector_valid_history[i] = 1'b0;
            vector_data_history[i] = 512'd0;
        end
        for (i = 0; i < 16; i = i + 1)
            job_choice[i] = 0;
        vector_edges = 0;
        vector_count = 32'd0;
        tile_mode = 0;
        for (i = 0; i < 3; i = i + 1) begin
            tile_beat_valid[i] = 1'b0;
            tile_beat_hops[i] = 3'd0;
            tile_beat_bank[i] = 1'b0;
            tile_beat_data[i] = 128'd0;
        end
        for (i = 0; i < 2; i = i + 1) begin
            tile_row_valid[i] = 4'd0;
            tile_row_bank[i] = 4'd0;
            tile_row_data[i] = 32'd0;
            tile_row_adapter[i] = 128'd0;
        end
        tile_act_seen = 32'd0;
        act_fired = 1'b0;
        beat_fired = 1'b0;
        sink_mode = 0;
        sink_percent = 100;
        vector_mode = 1;
        token_bubble_percent = 10;
        beat_gap_percent = 10;
        sync_first = 1'b1;
        sync_second = 1'b1;
        core_in_reset = 1'b0;
        checking = 1'b0;
        reset_age = 0;
        core_resets = 0;
        tokens_accepted = 0;
        beats_accepted = 0;
        up_beats_accepted = 0;
        results_seen = 0;
        last_result_job = -1;
        tready_low_edge = 0;
        results_at_job_end = 0;
        expected_head = 0;
        expected_tail = 0;
        jobs_started = 0;
        jobs_ended = 0;
        finals_started = 0;
        window_tokens = 0;
        window_cycles = 0;
        job_first_token = 0;
        sets_pushed = 0;
        pushed_pairs[0] = 8'd0;
        pushed_pairs[1] = 8'd0;
        pushed_slots[0] = 32'd0;
        pushed_slots[1] = 32'd0;
        job_first_edge = 0;
        result_pending = 1'b0;
        result_held_data = 256'd0;
        result_held_last = 1'b0;
        previous_act_ready = 1'b0;
        case_mode = 1'b0;
        case_result_index = 0;
        apb_requests = 0;
        apb_started = 0;
        apb_finished = 0;
        apb_state = 0;
        apb_waits = 0;
        apb_done = 1'b0;
        apb_aborted = 1'b0;
        apb_error = 1'b0;
        apb_data = 32'd0;
        apb_setup_cycle = 0;
        apb_done_cycle = 0;
        apb_check_map = 1'b1;
        request_write = 1'b0;
        request_address = 12'd0;
        request_data = 32'd0;
        model_reset;
        core_resets = 0;

        $display("test %s, seed %0d, clk period %0.4f ns, minimum reset %0d clk and %0d pclk cycles",
                 test_name, seed, clk_period_ns, reset_cycles, reset_pclk_cycles);

        // Both resets at minimum length from time 0, all valids low
        fork
            begin
                wait_until_cycle(reset_cycles);
                rst_n_target = 1'b1;
            end
            begin
                wait_pclk(reset_pclk_cycles);
                presetn_target = 1'b1;
            end
        join
        wait_cycles(8);

        if (test_name == "workload")
            test_workload;
        else if (test_name == "short_passes")
            test_short_passes;
        else if (test_name == "pass_lengths")
            test_pass_lengths;
        else if (test_name == "core_reset")
            test_core_reset;
        else if (test_name == "apb_reset")
            test_apb_reset;
        else if (test_name == "upproj")
            test_upproj;
        else if (test_name == "vector_bus")
            test_vector_bus;
        else if (test_name == "registers")
            test_registers;
        else if (test_name == "random")
            test_random;
        else if (test_name == "model_cases")
            test_model_cases;
        else if (test_name == "test_mode")
            test_test_mode;
        else
            fatal($sformatf("unknown test %s", test_name));

        wait_cycles(8);
        finish_run;
    end

endmodule
