// ---------------------------------------------------------------------------
// gemm_accum.v : accumulator macros and read-modify-write
// ---------------------------------------------------------------------------

module gemm_accum (
    input           clk,
    input           reset,
    input           scan_en,

    // Array outputs
    input  [767:0]  col_psum,
    input  [95:0]   col_apsum,

    // Token announcements
    input           tok_valid,
    input  [5:0]    tok_index,
    input           tok_first,

    // Drain reads
    input  [15:0]   base_read,
    input  [5:0]    base_address,
    input           adapter_read,
    input  [5:0]    adapter_address,
    output [1023:0] base_data,
    output [127:0]  adapter_data
);

    `include "gemm_params.vh"

    localparam MACROS     = 18;
    localparam BASE       = 16;
    localparam READ_STAGE = 19;
    localparam STAGES     = READ_STAGE + TILE_COLS + 1;

    // -----------------------------------------------------------------------
    // Token delay line
    // -----------------------------------------------------------------------

    // Stage k holds the token announced k cycles earlier. Column c reads at
    // stage 19+c, adds its psum at stage 20+c and writes at stage 21+c.
    reg  [STAGES:1]     chain_valid;
    reg                 chain_busy;
    reg                 entry_first;
    reg  [5:0]          entry_index;
    reg  [STAGES:2]     chain_first;
    reg  [6*STAGES-1:6] chain_index;

    wire chain_clk;

    always @(posedge clk) begin
        if (reset) begin
            chain_valid <= {STAGES{1'b0}};
            chain_busy  <= 1'b0;
        end else begin
            chain_valid <= {chain_valid[STAGES-1:1], tok_valid};
            chain_busy  <= tok_valid | (|chain_valid[STAGES-2:1]);
        end
    end

    // Stage 1 loads every cycle, so that the gate of the later stages takes
    // its enable straight from a register, a cycle ahead.
    always @(posedge clk) begin
        entry_first <= tok_first;
        entry_index <= tok_index;
    end

    clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (chain_busy),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    always @(posedge chain_clk) begin
        chain_first <= {chain_first[STAGES-1:2], entry_first};
        chain_index <= {chain_index[6*(STAGES-1)-1:6], entry_index};
    end

    // -----------------------------------------------------------------------
    // Accumulator macros
    // -----------------------------------------------------------------------

    // Macro 4c+q holds lanes 2q and 2q+1 of tile column c. Macro 16 holds
    // ranks 0 and 1 on column 1's schedule, macro 17 ranks 2 and 3 on
    // column 3's.
    genvar m;

    generate
        for (m = 0; m < MACROS; m = m + 1) begin : g_acc
            localparam COLUMN      = (m < BASE) ? m / 4 : 2 * (m - BASE) + 1;
            localparam READ        = READ_STAGE + COLUMN;
            localparam ADD         = READ + 1;
            localparam WRITE       = READ + 2;

            wire        rmw_read;
            wire        drain_read;
            wire [5:0]  drain_address;
            wire [47:0] psum_pair;
            wire [63:0] read_data;
            wire [31:0] low_old;
            wire [31:0] high_old;
            wire        sum_clk;
            reg  [63:0] sum;

            // Lane pair and drain port
            if (m < BASE) begin : g_base
                assign psum_pair     = col_psum[192 * COLUMN + 48 * (m % 4) +: 48];
                assign drain_read    = base_read[m];
                assign drain_address = base_address;
                assign base_data[64 * m +: 64] = read_data;
            end else begin : g_adapter
                reg [23:0] deskew;

                // The even rank leaves the array one cycle before its partner
                always @(posedge clk) begin
                    if (chain_valid[ADD - 1])
                        deskew <= col_apsum[24 * (COLUMN - 1) +: 24];
                end

                assign psum_pair     = {col_apsum[24 * COLUMN +: 24], deskew};
                assign drain_read    = adapter_read;
                assign drain_address = adapter_address;
                assign adapter_data[64 * (m - BASE) +: 64] = read_data;
            end

            // Read at stage READ, except in the job's first pass
            assign rmw_read = chain_valid[READ] & ~chain_first[READ];

            regfile_64x64 u_acc (
                .clk           (clk),
                .read_enable   (rmw_read | drain_read),
                .read_address  (rmw_read ? chain_index[6 * (READ - 1) +: 6] : drain_address),
                .read_data     (read_data),
                .write_enable  (chain_valid[WRITE]),
                .write_address (chain_index[6 * (WRITE - 1) +: 6]),
                .write_data    (sum)
            );

            // Add stage
            assign low_old  = read_data[31:0]  & {32{~chain_first[ADD]}};
            assign high_old = read_data[63:32] & {32{~chain_first[ADD]}};

            clock_gate u_sum_gate (
                .clk         (clk),
                .enable      (chain_valid[ADD]),
                .test_enable (scan_en),
                .gated_clk   (sum_clk)
            );

            always @(posedge sum_clk) begin
                sum[31:0]  <= low_old  + {{8{psum_pair[23]}}, psum_pair[23:0]};
                sum[63:32] <= high_old + {{8{psum_pair[47]}}, psum_pair[47:24]};
            end
        end
    endgenerate

endmodule
