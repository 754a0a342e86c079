// ---------------------------------------------------------------------------
// gemm_loader.v : weight load buffer, conveyor entry and slice writes
// ---------------------------------------------------------------------------

module gemm_loader (
    input          clk,
    input          reset,
    input          port_reset,
    input          scan_en,

    // Weight load stream
    input          wl_tvalid,
    output         wl_tready,
    input  [511:0] wl_tdata,
    input          wl_tlast,
    input  [1:0]   wl_tdest,
    input  [7:0]   wl_tuser,

    // Pass control
    input          pass_end,
    input          up_hold,
    input          up_hold_next,
    output         set_written,

    // Conveyor entry
    output [511:0] col_wt_data,
    output [3:0]   col_wt_valid,
    output [3:0]   col_wt_bank,
    output [11:0]  col_wt_hops,

    // Slice writes
    output         slice_write,
    output [5:0]   slice_address,
    output [511:0] slice_data,

    // Up-projection writes
    output         up_write_valid,
    input          up_write_ready,
    output [7:0]   up_write_address,
    output [127:0] up_write_data,

    // Status
    output reg     bad_dest_event
);

    `include "gemm_params.vh"

    localparam BEAT_W  = 512 + 1 + 2 + 8;
    localparam RELEASE = 14;

    // -----------------------------------------------------------------------
    // Buffer entries
    // -----------------------------------------------------------------------

    // Both entries load straight from the pins through their clock gates
    reg              ready;
    reg              write_pointer;
    reg              read_pointer;
    reg [1:0]        count;
    reg [BEAT_W-1:0] entry0;
    reg [BEAT_W-1:0] entry1;

    wire take;
    wire entry0_clk;
    wire entry1_clk;

    assign wl_tready = ready & ~port_reset;
    assign take      = wl_tvalid & wl_tready;

    clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (take & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (take & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= {wl_tuser, wl_tdest, wl_tlast, wl_tdata};
    end

    always @(posedge entry1_clk) begin
        entry1 <= {wl_tuser, wl_tdest, wl_tlast, wl_tdata};
    end

    // -----------------------------------------------------------------------
    // Buffer head
    // -----------------------------------------------------------------------

    reg  set_bank;
    reg  up_offered;

    wire [BEAT_W-1:0] head;
    wire [511:0]      head_data;
    wire              head_last;
    wire [1:0]        head_dest;
    wire [7:0]        head_user;
    wire              head_valid;
    wire              head_set;
    wire              head_base;
    wire              head_up;
    wire              leave;

    assign head       = read_pointer ? entry1 : entry0;
    assign head_data  = head[511:0];
    assign head_last  = head[512];
    assign head_dest  = head[514:513];
    assign head_user  = head[522:515];
    assign head_valid = (count != 2'd0);
    assign head_set   = head_valid & ~head_dest[1];
    assign head_base  = head_set & ~head_dest[0];
    assign head_up    = head_valid & head_dest[1];

    // Beats leave in the order taken, so an up-projection beat keeps the
    // set behind it waiting until it is written. An offered beat stays
    // offered when the hold rises after it.
    assign up_write_valid   = head_up & (~up_hold | up_offered);
    assign up_write_address = head_user;
    assign up_write_data    = head_data[127:0];

    assign leave       = head_set | (up_write_valid & up_write_ready);
    assign set_written = head_set & head_last;

    assign slice_write   = head_set & head_dest[0];
    assign slice_address = {set_bank, head_user[4:0]};
    assign slice_data    = head_data;

    always @(posedge clk) begin
        if (reset) begin
            set_bank   <= 1'b0;
            up_offered <= 1'b0;
        end else begin
            set_bank   <= set_bank ^ set_written;
            up_offered <= up_write_valid & ~up_write_ready;
        end
    end

    // -----------------------------------------------------------------------
    // Bank release
    // -----------------------------------------------------------------------

    // The release comes 15 cycles after a pass's last token, so that ready
    // rises and the first beat of the bank's next set is taken 16 cycles
    // after that token at the earliest.
    reg [RELEASE-1:0] release_line;
    reg [1:0]         free_banks;
    reg               set_open;

    always @(posedge clk) begin
        if (reset)
            release_line <= {RELEASE{1'b0}};
        else
            release_line <= {release_line[RELEASE-2:0], pass_end};
    end

    // -----------------------------------------------------------------------
    // Ready
    // -----------------------------------------------------------------------

    // Set beats wait while no bank is free and no set is open, and
    // up-projection beats wait while the hold is up. While either kind
    // waits, ready stays low, and a beat held on the pins is decoded. Ready
    // then rises for one cycle if its kind may go, since the stream keeps the
    // beat stable until it is taken.
    wire       store;
    wire       set_take;
    wire       new_set;
    wire       set_open_next;
    wire [1:0] free_next;
    wire [1:0] count_next;
    wire       set_allowed;
    wire       up_allowed;
    wire       waiting_allowed;

    assign store           = take & (wl_tdest != 2'd3);
    assign set_take        = take & ~wl_tdest[1];
    assign new_set         = set_take & ~set_open;
    assign set_open_next   = set_take ? ~wl_tlast : set_open;
    assign free_next       = free_banks - {1'b0, new_set} + {1'b0, release_line[RELEASE-1]};
    assign count_next      = count + {1'b0, store} - {1'b0, leave};
    assign set_allowed     = set_open_next | (free_next != 2'd0);
    assign up_allowed      = ~up_hold_next;
    assign waiting_allowed = wl_tvalid & ~take & (wl_tdest[1] ? (wl_tdest[0] | up_allowed) : set_allowed);

    always @(posedge clk) begin
        if (reset) begin
            ready         <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            count         <= 2'd0;
            free_banks    <= 2'd2;
            set_open      <= 1'b0;
        end else begin
            ready         <= (count_next != 2'd2) & ((set_allowed & up_allowed) | waiting_allowed);
            write_pointer <= write_pointer ^ store;
            read_pointer  <= read_pointer ^ leave;
            count         <= count_next;
            free_banks    <= free_next;
            set_open      <= set_open_next;
        end
    end

    always @(posedge clk) begin
        if (reset)
            bad_dest_event <= 1'b0;
        else
            bad_dest_event <= take & (wl_tdest == 2'd3);
    end

    // -----------------------------------------------------------------------
    // Conveyor entry
    // -----------------------------------------------------------------------

    genvar c;

    generate
        for (c = 0; c < TILE_COLS; c = c + 1) begin : g_column
            wire         column_clk;
            reg          valid;
            reg          bank;
            reg  [2:0]   hops;
            reg  [127:0] data;

            clock_gate u_column_gate (
                .clk         (clk),
                .enable      (head_base),
                .test_enable (scan_en),
                .gated_clk   (column_clk)
            );

            always @(posedge clk) begin
                if (reset)
                    valid <= 1'b0;
                else
                    valid <= head_base;
            end

            always @(posedge column_clk) begin
                bank <= set_bank;
                hops <= head_user[2:0];
                data <= head_data[128 * c +: 128];
            end

            assign col_wt_valid[c]             = valid;
            assign col_wt_bank[c]              = bank;
            assign col_wt_hops[3 * c +: 3]     = hops;
            assign col_wt_data[128 * c +: 128] = data;
        end
    endgenerate

endmodule
