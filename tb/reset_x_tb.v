// ---------------------------------------------------------------------------
// reset_x_tb.v : four-state check of control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    reg          vb_in_valid = 1'b0;
    reg  [511:0] vb_in_data = 512'd0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg  [31:0]  apb_pwdata = 32'd0;

    wire [15:0]  scan_out;
    wire         act_ready;
    wire         wl_tready;
    wire         res_tvalid;
    wire [255:0] res_tdata;
    wire         res_tlast;
    wire         vb_out_valid;
    wire [511:0] vb_out_data;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    integer      cycle;
    integer      errors = 0;

    always #0.4167 clk = ~clk;
    always #5.0    pclk = ~pclk;

    gemm_engine dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .pclk         (pclk),
        .presetn      (presetn),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .act_valid    (1'b0),
        .act_ready    (act_ready),
        .act_data     (128'd0),
        .act_slot     (5'd0),
        .act_last     (1'b0),
        .act_final    (1'b0),
        .wl_tvalid    (1'b0),
        .wl_tready    (wl_tready),
        .wl_tdata     (512'd0),
        .wl_tlast     (1'b0),
        .wl_tdest     (2'd0),
        .wl_tuser     (8'd0),
        .res_tvalid   (res_tvalid),
        .res_tready   (1'b1),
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

    // Control outputs
    task check_known;
        input [8*16-1:0] phase;
        begin
            if (^{act_ready, wl_tready, res_tvalid, vb_out_valid, apb_pready, apb_pslverr} === 1'bx) begin
                $display("RESET_X FAIL %0s: act_ready=%b wl_tready=%b res_tvalid=%b vb_out_valid=%b apb_pready=%b apb_pslverr=%b",
                         phase, act_ready, wl_tready, res_tvalid, vb_out_valid, apb_pready, apb_pslverr);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        // Both resets at the minimum length, valids low
        repeat (80) @(posedge clk);
        @(posedge pclk);
        rst_n   = 1'b1;
        presetn = 1'b1;

        // Idle after reset
        for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
            @(negedge clk);
            check_known("after reset");
        end

        // One APB read of ID, so the handshake leaves its reset state
        @(posedge pclk);
        apb_psel  <= 1'b1;
        apb_paddr <= 12'h000;
        @(posedge pclk);
        apb_penable <= 1'b1;
        @(posedge pclk);
        while (apb_pready !== 1'b1) begin
            check_known("apb access");
            @(posedge pclk);
        end
        if (apb_prdata !== 32'h47454D4D) begin
            $display("RESET_X FAIL ID read %h", apb_prdata);
            errors = errors + 1;
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        repeat (4) @(posedge pclk);
        check_known("after access");

        if (errors == 0)
            $display("RESET_X PASS");
        else
            $display("RESET_X FAIL %0d errors", errors);
        $finish;
    end

endmodule
