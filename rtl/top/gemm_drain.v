// ---------------------------------------------------------------------------
// gemm_drain.v : requantization, up-projection and result beats
// ---------------------------------------------------------------------------

module gemm_drain (
    input             clk,
    input             reset,
    input             port_reset,
    input             scan_en,

    // Job control
    input             job_end,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [6:0]  job_tokens,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg        drain_read_done,
    output            drain_done,
    output            drain_active,

    // Accumulator reads
    output     [15:0] base_read,
    output     [5:0]  base_address,
    output            adapter_read,
    output     [5:0]  adapter_address,
    input    [1023:0] base_data,
    input     [127:0] adapter_data,

    // Slot table and shifts
    output     [5:0]  slot_index,
    input      [4:0]  slot,
    input     [159:0] shift_table,

    // Up-projection writes
    input             up_write_valid,
    output            up_write_ready,
    input      [7:0]  up_write_address,
    input     [127:0] up_write_data,

    // Results
    output            res_tvalid,
    input             res_tready,
    output    [255:0] res_tdata,
    output            res_tlast
);

    `include "gemm_params.vh"

    // The first adapter read comes 26 cycles after job_end. The final pass's
    // last accumulator write, in column 3, is 24 cycles after job_end.
    localparam SETTLE = 5'd24;

    // -----------------------------------------------------------------------
    // Job start
    // -----------------------------------------------------------------------

    reg        draining;
    reg        settling;
    reg  [4:0] settle_count;
    reg  [5:0] last_token;
    reg        reading;
    reg        adapters_left;
    reg        mac_run;
    wire       read_end;
    wire       mac_end;
    wire       final_accepted;

    wire start = settling & (settle_count == 5'd0);

    // STATUS.DRAIN, which holds SHIFT writes, rises in the cycle after
    // job_end and falls once the drain has read every token of its job,
    // the event that also releases the next job's first pass.

    always @(posedge clk) begin
        if (reset) begin
            draining    <= 1'b0;
            settling    <= 1'b0;
            reading     <= 1'b0;
            mac_run     <= 1'b0;
        end else begin
            draining    <= job_end | (draining & ~drain_read_done);
            settling    <= job_end | (settling & ~start);
            reading     <= start | (reading & ~read_end);
            mac_run     <= start | (mac_run & ~mac_end);
        end
    end

    always @(posedge clk) begin
        if (job_end) begin
            settle_count <= SETTLE;
            last_token   <= job_tokens[5:0] - 6'd1;
        end else if (settling) begin
            settle_count <= settle_count - 5'd1;
        end
    end

    assign drain_active = draining;
    assign drain_done   = final_accepted;

    // -----------------------------------------------------------------------
    // Adapter read and requantization
    // -----------------------------------------------------------------------

    // A token's four adapter sums are read once the previous token has taken
    // its quantized ranks, which is early in its 16 up-projection cycles.
    reg         a1_valid;
    reg         a2_valid;
    reg         next_valid;
    reg  [5:0]  adapter_token;
    reg  [4:0]  a1_slot;
    reg  [4:0]  a1_shift;
    reg  [4:0]  a2_slot;
    reg  [4:0]  next_slot;
    wire [31:0] next_q;
    wire        token_take;

    wire adapter_start = reading & adapters_left & ~a1_valid & ~a2_valid & ~next_valid;

    always @(posedge clk) begin
        if (reset) begin
            adapters_left <= 1'b0;
            a1_valid      <= 1'b0;
            a2_valid      <= 1'b0;
            next_valid    <= 1'b0;
        end else begin
            if (start)
                adapters_left <= 1'b1;
            else if (adapter_start && adapter_token == last_token)
                adapters_left <= 1'b0;
            a1_valid      <= adapter_start;
            a2_valid      <= a1_valid;
            next_valid    <= a2_valid | (next_valid & ~token_take);
        end
    end

    always @(posedge clk) begin
        if (start)
            adapter_token <= 6'd0;
        else if (adapter_start)
            adapter_token <= adapter_token + 6'd1;
    end

    assign adapter_read    = adapter_start;
    assign adapter_address = adapter_token;
    assign slot_index      = adapter_token;

    always @(posedge clk) begin
        if (adapter_start) begin
            a1_slot  <= slot;
            a1_shift <= shift_table[5 * slot +: 5];
        end
        if (a1_valid)
            a2_slot <= a1_slot;
        if (a2_valid)
            next_slot <= a2_slot;
    end

    genvar r;

    generate
        for (r = 0; r < RANKS; r = r + 1) begin : g_rank
            gemm_requant u_requant (
                .clk          (clk),
                .shift_enable (a1_valid),
                .value        (adapter_data[32 * r +: 32]),
                .shift        (a1_shift),
                .round_enable (a2_valid),
                .result       (next_q[8 * r +: 8])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Launch
    // -----------------------------------------------------------------------

    // Phase m of a token produces outputs 2m and 2m+1. Each beat of four
    // phases takes a credit of the result queue when its last phase
    // launches, four cycles before the beat is pushed.
    reg  [3:0]  phase;
    reg  [5:0]  mac_token;
    reg  [4:0]  slot_current;
    reg  [31:0] q_current;
    wire        credit_available;

    wire beat_end    = (phase[1:0] == 2'd3);
    wire token_start = (phase == 4'd0);
    wire token_last  = (mac_token == last_token);

    wire launch = mac_run & (~beat_end | credit_available) & (~token_start | next_valid);

    assign token_take = launch & token_start;
    assign mac_end    = launch & (phase == 4'd15) & token_last;

    always @(posedge clk) begin
        if (reset)
            phase <= 4'd0;
        else if (launch)
            phase <= phase + 4'd1;
    end

    always @(posedge clk) begin
        if (start)
            mac_token <= 6'd0;
        else if (launch && phase == 4'd15)
            mac_token <= mac_token + 6'd1;
    end

    always @(posedge clk) begin
        if (token_take) begin
            slot_current <= next_slot;
            q_current    <= next_q;
        end
    end

    // -----------------------------------------------------------------------
    // Up-projection memory
    // -----------------------------------------------------------------------

    // Even phases read the word of four outputs, and odd phases use the
    // word still on the macro's outputs. Writes wait from job_end to the
    // drain's last read, so that a drain uses the words written before it.
    wire [4:0]   up_slot = token_start ? next_slot : slot_current;
    wire         up_read = launch & ~phase[0];
    wire [127:0] up_word;

    assign up_write_ready = ~(settling | reading);

    ram_256x128 u_up (
        .clk          (clk),
        .enable       (reading ? up_read : (up_write_valid & ~settling)),
        .write_enable (~reading),
        .address      (reading ? {up_slot, phase[3:1]} : up_write_address),
        .write_data   (up_write_data),
        .read_data    (up_word)
    );

    // -----------------------------------------------------------------------
    // Read data and accumulator reads
    // -----------------------------------------------------------------------

    // Stage m1 registers the half of the macro's word that the phase uses,
    // with the token's ranks. Odd phases find the word of the previous
    // phase's read still on the macro's outputs.
    reg          m1_valid;
    reg  [3:0]   m1_phase;
    reg  [5:0]   m1_token;
    reg          m1_last;
    reg  [63:0]  up_pair;
    reg  [31:0]  pair_q;
    wire         pair_clk;

    always @(posedge clk) begin
        if (reset)
            m1_valid <= 1'b0;
        else
            m1_valid <= launch;
    end

    always @(posedge clk) begin
        if (launch) begin
            m1_phase <= phase;
            m1_token <= mac_token;
            m1_last  <= token_last;
        end
    end

    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (m1_valid),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk) begin
        up_pair <= m1_phase[0] ? up_word[127:64] : up_word[63:0];
        pair_q  <= q_current;
    end

    // Base lanes 2m and 2m+1 are one word of accumulator macro m
    assign base_read    = {16{m1_valid}} & (16'd1 << m1_phase);
    assign base_address = m1_token;
    assign read_end     = m1_valid & (m1_phase == 4'd15) & m1_last;

    always @(posedge clk) begin
        if (reset)
            drain_read_done <= 1'b0;
        else
            drain_read_done <= read_end;
    end

    // -----------------------------------------------------------------------
    // Products and base lanes
    // -----------------------------------------------------------------------

    reg          m2_valid;
    reg  [3:0]   m2_phase;
    reg          m2_last;
    reg  [127:0] products;
    reg  [63:0]  base;
    wire         product_clk;

    always @(posedge clk) begin
        if (reset)
            m2_valid <= 1'b0;
        else
            m2_valid <= m1_valid;
    end

    always @(posedge clk) begin
        if (m1_valid) begin
            m2_phase <= m1_phase;
            m2_last  <= m1_last;
        end
    end

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (m2_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    // Product 4o+r is output o of the pair times rank r
    integer p;

    always @(posedge product_clk) begin
        for (p = 0; p < 8; p = p + 1)
            products[16 * p +: 16] <= $signed(up_pair[8 * p +: 8]) * $signed(pair_q[8 * (p % 4) +: 8]);
    end

    always @(posedge product_clk) begin
        base <= base_data[64 * m2_phase +: 64];
    end

    // -----------------------------------------------------------------------
    // Rank sums
    // -----------------------------------------------------------------------

    reg         m3_valid;
    reg  [3:0]  m3_phase;
    reg         m3_last;
    reg  [35:0] rank_sums;
    reg  [63:0] base_held;
    wire        sum_clk;

    always @(posedge clk) begin
        if (reset)
            m3_valid <= 1'b0;
        else
            m3_valid <= m2_valid;
    end

    always @(posedge clk) begin
        if (m2_valid) begin
            m3_phase <= m2_phase;
            m3_last  <= m2_last;
        end
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (m3_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    integer o;

    always @(posedge sum_clk) begin
        for (o = 0; o < 2; o = o + 1)
            rank_sums[18 * o +: 18] <= {{2{products[64 * o + 15]}}, products[64 * o      +: 16]}
                                     + {{2{products[64 * o + 31]}}, products[64 * o + 16 +: 16]}
                                     + {{2{products[64 * o + 47]}}, products[64 * o + 32 +: 16]}
                                     + {{2{products[64 * o + 63]}}, products[64 * o + 48 +: 16]};
    end

    always @(posedge sum_clk) begin
        base_held <= base;
    end

    // -----------------------------------------------------------------------
    // Outputs and beat assembly
    // -----------------------------------------------------------------------

    reg          m4_valid;
    reg  [3:0]   m4_phase;
    reg          m4_last;
    wire [191:0] assembly;

    always @(posedge clk) begin
        if (reset)
            m4_valid <= 1'b0;
        else
            m4_valid <= m3_valid;
    end

    always @(posedge clk) begin
        if (m3_valid) begin
            m4_phase <= m3_phase;
            m4_last  <= m3_last;
        end
    end

    wire [31:0] out_low  = base_held[31:0]  + {{14{rank_sums[17]}}, rank_sums[17:0]};
    wire [31:0] out_high = base_held[63:32] + {{14{rank_sums[35]}}, rank_sums[35:18]};

    genvar s;

    generate
        for (s = 0; s < 3; s = s + 1) begin : g_assembly
            wire       slice_clk;
            reg [63:0] slice;

            clock_gate u_slice_gate (
                .clk         (clk),
                .enable      (m4_valid & (m4_phase[1:0] == s)),
                .test_enable (scan_en),
                .gated_clk   (slice_clk)
            );

            always @(posedge slice_clk) begin
                slice <= {out_high, out_low};
            end

            assign assembly[64 * s +: 64] = slice;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Result queue
    // -----------------------------------------------------------------------

    gemm_result_queue u_queue (
        .clk              (clk),
        .reset            (reset),
        .port_reset       (port_reset),
        .scan_en          (scan_en),
        .take             (launch & beat_end),
        .credit_available (credit_available),
        .push             (m4_valid & (m4_phase[1:0] == 2'd3)),
        .push_data        ({out_high, out_low, assembly}),
        .push_last        (m4_phase[3:2] == 2'd3),
        .push_final       ((m4_phase == 4'd15) & m4_last),
        .final_accepted   (final_accepted),
        .res_tvalid       (res_tvalid),
        .res_tready       (res_tready),
        .res_tdata        (res_tdata),
        .res_tlast        (res_tlast)
    );

endmodule
