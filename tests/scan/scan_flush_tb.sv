`timescale 1ns/1ps

module scan_flush_tb;

    localparam integer CHAINS  = 8;
    localparam integer PATTERN = 64;

    // PORTS
    logic        clk_obs = 1'b0;
    logic        clk_kal = 1'b0;
    logic        pclk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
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
        .rst_obs_n       (1'b1),
        .obs_i           (12'd0),
        .obs_q           (12'd0),
        .obs_valid       (1'b0),
        .obs_gain        (4'd0),
        .obs_gain_change (1'b0),
        .ref_i           (12'd0),
        .ref_q           (12'd0),
        .ref_valid       (1'b0),
        .eq_i            (eq_i),
        .eq_q            (eq_q),
        .eq_valid        (eq_valid),
        .clk_kal         (clk_kal),
        .pclk            (pclk),
        .rst_apb_n       (1'b1),
        .rst_kal_n       (1'b1),
        .apb_paddr       (12'd0),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_pwdata      (32'd0),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .irq             (irq),
        .scan_clk        (scan_clk),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .test_occ_sel    (1'b0),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // FUNCTIONAL CLOCKS
    logic clocks_on = 1'b1;

    always #0.4705 clk_obs = clocks_on & ~clk_obs;
    always #0.625  clk_kal = clocks_on & ~clk_kal;
    always #5      pclk    = clocks_on & ~pclk;

    // CHAIN DESCRIPTION
    integer length [CHAINS];
    integer parity [CHAINS];
    integer lockups [CHAINS];
    integer longest = 0;

    initial begin
        string path;
        integer file;
        integer chain;
        integer flops;
        integer inversions;
        integer latches;

        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "SCAN FLUSH FAIL: no +chains=FILE");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "SCAN FLUSH FAIL: cannot open %s", path);
        for (int index = 0; index < CHAINS; index++) begin
            if ($fscanf(file, "%d %d %d %d", chain, flops, inversions, latches) != 4 || chain != index)
                $fatal(1, "SCAN FLUSH FAIL: %s has no line for chain %0d", path, index);
            length[index] = flops;
            parity[index] = inversions;
            lockups[index] = latches;
            if (flops > longest)
                longest = flops;
        end
        $fclose(file);
    end

    // PATTERN
    // 0011 and 0101 runs, then a walking one whose place differs per chain, so crossed or
    // merged chains show up as well as dropped or extra flops.
    function automatic logic pattern_bit(input integer chain, input integer index);
        if (index < 16)
            return index[1];
        if (index < 32)
            return index[0];
        return index == 32 + 3 * chain;
    endfunction

    // FLUSH
    integer checks = 0;
    integer errors = 0;
    integer chain_errors [CHAINS] = '{default: 0};

    task automatic flush(input string label, input logic invert);
        integer index;
        logic expected;
        integer checks_before = checks;
        integer errors_before = errors;

        for (integer cycle = 0; cycle < longest + PATTERN; cycle++) begin
            for (integer chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = cycle < PATTERN ? pattern_bit(chain, cycle) ^ invert : invert;
            #5 scan_clk = 1'b1;

            // Strobe before the falling edge, after the edge that moved bit (cycle - length + 1) out.
            #4;
            for (integer chain = 0; chain < CHAINS; chain++) begin
                index = cycle - length[chain] + 1;
                if (index < 0 || index >= PATTERN)
                    continue;
                expected = pattern_bit(chain, index) ^ invert ^ parity[chain][0];
                checks++;
                if (scan_out[chain] !== expected) begin
                    errors++;
                    chain_errors[chain]++;
                    if (errors <= 20)
                        $display("ERROR %s chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                                 label, chain, cycle, scan_out[chain], expected, index);
                end
            end
            #1 scan_clk = 1'b0;
        end
        $display("Flush with %s: %0d cycles, %0d checks, %0d errors",
                 label, longest + PATTERN, checks - checks_before, errors - errors_before);
    endtask

    // SEQUENCE
    // The controllers see shift mode through synchronizers on the functional clocks, so these
    // run while the mode is entered. The second flush stops them first.
    initial begin
        #1;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        #300;

        flush("functional clocks running", 1'b0);

        clocks_on = 1'b0;
        #20;
        flush("functional clocks stopped", 1'b1);

        for (integer chain = 0; chain < CHAINS; chain++)
            $display("Chain %0d: %0d flops, inversion parity %0d, %0d lockup latches, %0d errors",
                     chain, length[chain], parity[chain], lockups[chain], chain_errors[chain]);
        if (errors == 0 && checks == 2 * CHAINS * PATTERN)
            $display("SCAN FLUSH PASS: %0d checks on %0d chains", checks, CHAINS);
        else
            $fatal(1, "SCAN FLUSH FAIL: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
