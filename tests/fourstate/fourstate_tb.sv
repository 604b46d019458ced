`timescale 1ns/1ps

module fourstate_tb;

    localparam realtime RESET_LENGTH = 100.0;
    localparam integer  IDLE_CYCLES  = 150;

    // PORTS
    logic        clk_obs = 1'b0;
    logic        clk_kal = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_obs_n = 1'b1;
    logic        rst_kal_n = 1'b1;
    logic        rst_apb_n = 1'b1;
    logic [11:0] obs_i = 'x;
    logic [11:0] obs_q = 'x;
    logic        obs_valid = 1'bx;
    logic [3:0]  obs_gain = 'x;
    logic        obs_gain_change = 1'bx;
    logic [11:0] ref_i = 'x;
    logic [11:0] ref_q = 'x;
    logic        ref_valid = 1'bx;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    wire  [15:0] eq_i;
    wire  [15:0] eq_q;
    wire         eq_valid;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;
    wire  [7:0]  scan_out;

    orxeq dut (
        .clk_obs         (clk_obs),
        .rst_obs_n       (rst_obs_n),
        .obs_i           (obs_i),
        .obs_q           (obs_q),
        .obs_valid       (obs_valid),
        .obs_gain        (obs_gain),
        .obs_gain_change (obs_gain_change),
        .ref_i           (ref_i),
        .ref_q           (ref_q),
        .ref_valid       (ref_valid),
        .eq_i            (eq_i),
        .eq_q            (eq_q),
        .eq_valid        (eq_valid),
        .clk_kal         (clk_kal),
        .pclk            (pclk),
        .rst_apb_n       (rst_apb_n),
        .rst_kal_n       (rst_kal_n),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .irq             (irq),
        .scan_clk        (1'b0),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .test_occ_sel    (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    // CLOCKS
    always #0.4705 clk_obs = ~clk_obs;
    always #0.625  clk_kal = ~clk_kal;
    always #5      pclk    = ~pclk;

    // OBSERVED AND REFERENCE SAMPLES
    // Unknown until the resets are asserted, idle during them, then a valid random stream.
    logic streaming = 1'b0;

    always @(negedge clk_obs) begin
        if (streaming) begin
            obs_i     <= $urandom;
            obs_q     <= $urandom;
            ref_i     <= $urandom;
            ref_q     <= $urandom;
            obs_valid <= 1'b1;
            ref_valid <= 1'b1;
        end
    end

    // CONTROL OUTPUT MONITOR
    // Sampled mid-cycle of the fastest clock from the release of the reset pins on.
    logic   checking = 1'b0;
    integer obs_cycles = 0;
    integer apb_cycles = 0;
    integer samples = 0;
    integer unknown = 0;
    integer valid_samples = 0;
    logic [4:0] reported = '0;

    always @(posedge pclk)
        if (checking)
            apb_cycles++;

    task automatic sample(input integer index, input string name, input logic value);
        samples++;
        if ($isunknown(value)) begin
            unknown++;
            if (!reported[index])
                $display("ERROR %s is %b at %0t ps, clk_obs cycle %0d, pclk cycle %0d after the reset release",
                         name, value, $time, obs_cycles, apb_cycles);
            reported[index] = 1'b1;
        end
    endtask

    always @(negedge clk_obs) begin
        if (checking) begin
            obs_cycles++;
            sample(0, "eq_valid", eq_valid);
            valid_samples += eq_valid === 1'b1;
            sample(1, "apb_pready", apb_pready);
            sample(2, "apb_pslverr", apb_pslverr);
            sample(3, "irq", irq);
            sample(4, "scan_out", ^scan_out);
        end
    end

    // APB READS
    integer read_errors = 0;

    task automatic apb_read(input logic [11:0] address, input logic check_value, input logic [31:0] expected,
                            input logic expected_error);
        integer waits = 0;
        logic [31:0] data;
        logic        error;

        @(posedge pclk);
        #1;
        apb_paddr   = address;
        apb_pwrite  = 1'b0;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        @(posedge pclk);
        #1 apb_penable = 1'b1;
        do begin
            @(negedge pclk);
            waits++;
        end while (apb_pready !== 1'b1 && waits < 200);
        data  = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;

        if (waits >= 200 || error !== expected_error || $isunknown(data) || (check_value && data !== expected)) begin
            read_errors++;
            $display("ERROR read 0x%03h: prdata %h pslverr %b after %0d cycles, expected %h pslverr %b",
                     address, data, error, waits, expected, expected_error);
        end else begin
            $display("Read 0x%03h: prdata %h pslverr %b after %0d cycles", address, data, error, waits);
        end
    endtask

    // SEQUENCE
    initial begin
        realtime offset;

        offset = ($urandom % 1000) / 1000.0;
        #(200.0 + offset);
        $display("Before reset: eq_valid %b, apb_pready %b, apb_pslverr %b, irq %b, scan_out %b",
                 eq_valid, apb_pready, apb_pslverr, irq, scan_out);
        rst_obs_n       = 1'b0;
        rst_kal_n       = 1'b0;
        rst_apb_n       = 1'b0;
        obs_valid       = 1'b0;
        ref_valid       = 1'b0;
        obs_gain        = 4'd0;
        obs_gain_change = 1'b0;
        obs_i           = '0;
        obs_q           = '0;
        ref_i           = '0;
        ref_q           = '0;
        #(RESET_LENGTH);
        rst_obs_n = 1'b1;
        rst_kal_n = 1'b1;
        rst_apb_n = 1'b1;
        checking  = 1'b1;
        streaming = 1'b1;

        // APB IDLE
        repeat (IDLE_CYCLES) @(posedge pclk);

        // APB READS
        apb_read(12'h000, 1'b1, 32'h4F52_5851, 1'b0);   // ID
        apb_read(12'h004, 1'b0, 32'h0,         1'b0);   // CONFIG
        apb_read(12'h008, 1'b1, 32'h0,         1'b0);   // DOMAIN_STATUS
        apb_read(12'h00C, 1'b1, 32'h0,         1'b0);   // IRQ_STATUS
        apb_read(12'h010, 1'b1, 32'h0,         1'b0);   // IRQ_ENABLE
        apb_read(12'h100, 1'b1, 32'h1,         1'b0);   // OBS_CTRL
        apb_read(12'h118, 1'b0, 32'h0,         1'b0);   // TAP_STATUS
        apb_read(12'h200, 1'b1, 32'h0,         1'b0);   // KAL_CTRL
        apb_read(12'h210, 1'b1, 32'h3380_0000, 1'b0);   // S_MIN
        apb_read(12'h218, 1'b0, 32'h0,         1'b0);   // KAL_STATUS
        apb_read(12'h300, 1'b1, 32'h0,         1'b1);   // unmapped

        repeat (IDLE_CYCLES) @(posedge pclk);

        // VERDICT
        $display("Checked %0d samples over %0d clk_obs and %0d pclk cycles after the reset release",
                 samples, obs_cycles, apb_cycles);
        $display("eq_valid high in %0d of %0d clk_obs cycles", valid_samples, obs_cycles);
        if (unknown == 0 && read_errors == 0 && samples > 0)
            $display("FOURSTATE PASS: no control output unknown after reset");
        else
            $fatal(1, "FOURSTATE FAIL: %0d unknown control output samples, %0d failed reads", unknown, read_errors);
        $finish;
    end

endmodule
