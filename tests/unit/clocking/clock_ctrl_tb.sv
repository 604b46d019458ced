`timescale 1ns/1ps

module clock_ctrl_tb;

    // Half periods in ps
    localparam integer OBS_HALF  = 471;
    localparam integer KAL_HALF  = 625;
    localparam integer SCAN_HALF = 5000;
    localparam integer PCLK_HALF = 5000;

    reg clk_obs      = 1'b0;
    reg clk_kal      = 1'b0;
    reg pclk         = 1'b0;
    reg scan_clk     = 1'b0;
    reg scan_free    = 1'b0;
    reg scan_en      = 1'b0;
    reg test_mode    = 1'b0;
    reg test_occ_sel = 1'b0;
    reg rst_obs_n    = 1'b0;
    reg rst_kal_n    = 1'b0;
    reg rst_apb_n    = 1'b0;

    wire obs_clk;
    wire kal_clk;
    wire apb_clk;
    wire obs_rst;
    wire kal_rst;
    wire apb_rst;

    integer errors = 0;
    integer checks = 0;

    clock_ctrl dut (
        .clk_obs      (clk_obs),
        .clk_kal      (clk_kal),
        .pclk         (pclk),
        .scan_clk     (scan_clk),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .test_occ_sel (test_occ_sel),
        .rst_obs_n    (rst_obs_n),
        .rst_kal_n    (rst_kal_n),
        .rst_apb_n    (rst_apb_n),
        .obs_clk      (obs_clk),
        .kal_clk      (kal_clk),
        .apb_clk      (apb_clk),
        .obs_rst      (obs_rst),
        .kal_rst      (kal_rst),
        .apb_rst      (apb_rst)
    );

    // CLOCKS
    always #(OBS_HALF * 1ps) clk_obs = ~clk_obs;
    always #(KAL_HALF * 1ps) clk_kal = ~clk_kal;
    always #(PCLK_HALF * 1ps) pclk = ~pclk;

    always begin
        #(SCAN_HALF * 1ps);
        if (scan_free)
            scan_clk = ~scan_clk;
    end

    task automatic scan_pulses(input integer count);
        repeat (count) begin
            #(SCAN_HALF * 1ps) scan_clk = 1'b1;
            #(SCAN_HALF * 1ps) scan_clk = 1'b0;
        end
    endtask

    task automatic fail(input string text);
        errors = errors + 1;
        $display("ERROR %0t %s", $time, text);
    endtask

    // PULSE WIDTH MONITORS
    // Every high and low phase at an output is at least the half period of its fastest source.
    reg monitor_on = 1'b0;

    realtime obs_edge = 0.0;
    realtime kal_edge = 0.0;
    realtime apb_edge = 0.0;

    always @(obs_clk) begin
        if (monitor_on && $realtime - obs_edge < (OBS_HALF - 1) * 1ps)
            fail($sformatf("obs_clk phase of %0.3f ns", $realtime - obs_edge));
        obs_edge = $realtime;
    end

    always @(kal_clk) begin
        if (monitor_on && $realtime - kal_edge < (KAL_HALF - 1) * 1ps)
            fail($sformatf("kal_clk phase of %0.3f ns", $realtime - kal_edge));
        kal_edge = $realtime;
    end

    always @(apb_clk) begin
        if (monitor_on && $realtime - apb_edge < (PCLK_HALF - 1) * 1ps)
            fail($sformatf("apb_clk phase of %0.3f ns", $realtime - apb_edge));
        apb_edge = $realtime;
    end

    // The two gated sources of one output are never high together.
    always @(posedge clk_obs or posedge scan_clk or posedge clk_kal or posedge pclk) begin
        if (monitor_on && dut.u_occ_obs.fast_gated && dut.u_occ_obs.scan_gated)
            fail("obs controller passes both clocks");
        if (monitor_on && dut.u_occ_kal.fast_gated && dut.u_occ_kal.scan_gated)
            fail("kal controller passes both clocks");
        if (monitor_on && dut.u_pclk_mux.func_gated && dut.u_pclk_mux.test_gated)
            fail("pclk mux passes both clocks");
    end

    // PULSE COUNTERS
    integer obs_pulses = 0;
    integer kal_pulses = 0;
    integer apb_pulses = 0;

    always @(posedge obs_clk) obs_pulses = obs_pulses + 1;
    always @(posedge kal_clk) kal_pulses = kal_pulses + 1;
    always @(posedge apb_clk) apb_pulses = apb_pulses + 1;

    task automatic clear_counts;
        obs_pulses = 0;
        kal_pulses = 0;
        apb_pulses = 0;
    endtask

    task automatic expect_counts(input string step, input integer obs, input integer kal, input integer apb);
        checks = checks + 1;
        if (obs_pulses != obs || kal_pulses != kal || apb_pulses != apb)
            fail($sformatf("%s: pulses obs %0d kal %0d apb %0d, expected %0d %0d %0d",
                           step, obs_pulses, kal_pulses, apb_pulses, obs, kal, apb));
    endtask

    // RESET LATENCY
    // Edges of the domain clock from the reset pin change to the synchronous reset change
    task automatic domain_edge(input integer domain);
        case (domain)
            0: @(posedge obs_clk);
            1: @(posedge kal_clk);
            default: @(posedge apb_clk);
        endcase
        #1ps;
    endtask

    function automatic logic domain_reset(input integer domain);
        case (domain)
            0: return obs_rst;
            1: return kal_rst;
            default: return apb_rst;
        endcase
    endfunction

    task automatic drive_reset(input integer domain, input logic value);
        case (domain)
            0: rst_obs_n = value;
            1: rst_kal_n = value;
            default: rst_apb_n = value;
        endcase
    endtask

    task automatic reset_latency(input integer domain, input integer assert_min, input integer assert_max,
                                 input integer release_min, input integer release_max);
        integer edges;
        drive_reset(domain, 1'b0);
        edges = 0;
        while (domain_reset(domain) !== 1'b1 && edges < 10) begin
            domain_edge(domain);
            edges = edges + 1;
        end
        checks = checks + 1;
        if (edges < assert_min || edges > assert_max)
            fail($sformatf("reset %0d asserted after %0d edges", domain, edges));
        repeat (20) domain_edge(domain);
        #(317ps);
        drive_reset(domain, 1'b1);
        edges = 0;
        while (domain_reset(domain) !== 1'b0 && edges < 10) begin
            domain_edge(domain);
            edges = edges + 1;
        end
        checks = checks + 1;
        if (edges < release_min || edges > release_max)
            fail($sformatf("reset %0d released after %0d edges", domain, edges));
    endtask

    // SEQUENCE
    integer pattern;
    integer step;
    integer seed;

    initial begin
        #(200us);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        #(100ns);
        rst_obs_n = 1'b1;
        rst_kal_n = 1'b1;
        rst_apb_n = 1'b1;
        #(100ns);
        monitor_on = 1'b1;

        // Functional mode
        clear_counts();
        #(1000ns);
        checks = checks + 1;
        if (obs_pulses < 1060 || obs_pulses > 1063 || kal_pulses != 800 || apb_pulses != 100)
            fail($sformatf("functional pulses obs %0d kal %0d apb %0d", obs_pulses, kal_pulses, apb_pulses));

        for (step = 0; step < 3; step = step + 1)
            reset_latency(step, 2, 2, 4, 4);

        // Shift and capture patterns with scan_clk stopped between pulses
        #(3ns);
        scan_en = 1'b1;
        #(7ns);
        test_mode = 1'b1;
        #(100ns);
        for (pattern = 0; pattern < 8; pattern = pattern + 1) begin
            clear_counts();
            scan_pulses(24);
            #(SCAN_HALF * 1ps);
            expect_counts("shift", 24, 24, 24);

            test_occ_sel = pattern[0];
            #(($urandom % 4000) * 1ps);
            clear_counts();
            scan_en = 1'b0;
            #(60ns);
            if (pattern[0])
                expect_counts("capture kal", 0, 2, 0);
            else
                expect_counts("capture obs", 2, 0, 0);

            // One scan_clk pulse captures the pclk domain
            clear_counts();
            scan_pulses(1);
            #(20ns);
            expect_counts("capture pclk", 0, 0, 1);

            #(($urandom % 4000) * 1ps);
            scan_en = 1'b1;
            #(20ns);
        end

        // Bursts go out at full width, with the expected delay
        clear_counts();
        scan_pulses(4);
        test_occ_sel = 1'b0;
        #(3ns);
        clear_counts();
        scan_en = 1'b0;
        step = 0;
        while (obs_pulses == 0 && step < 200) begin
            #(100ps);
            step = step + 1;
        end
        checks = checks + 1;
        if (step < 60 || step > 120)
            fail($sformatf("burst began %0d ps after scan_en fell", step * 100));
        #(50ns);
        expect_counts("single burst", 2, 0, 0);
        scan_en = 1'b1;
        #(20ns);

        // Back to functional mode
        test_mode = 1'b0;
        #(200ns);
        clear_counts();
        #(1000ns);
        checks = checks + 1;
        if (obs_pulses < 1060 || kal_pulses < 799 || apb_pulses < 99)
            fail($sformatf("functional after test pulses obs %0d kal %0d apb %0d", obs_pulses, kal_pulses, apb_pulses));

        // Mode changes at any time with scan_clk running
        scan_free = 1'b1;
        for (step = 0; step < 1500; step = step + 1) begin
            #(($urandom % 40000) * 1ps);
            case ($urandom % 3)
                0: test_mode = ~test_mode;
                1: scan_en = ~scan_en;
                default: test_occ_sel = ~test_occ_sel;
            endcase
        end

        // Mode changes at any time with scan_clk stopped
        scan_free = 1'b0;
        #(SCAN_HALF * 1ps);
        scan_clk = 1'b0;
        for (step = 0; step < 1500; step = step + 1) begin
            #(($urandom % 40000) * 1ps);
            case ($urandom % 4)
                0: test_mode = ~test_mode;
                1: scan_en = ~scan_en;
                2: scan_pulses($urandom % 3);
                default: test_occ_sel = ~test_occ_sel;
            endcase
        end

        #(100ns);
        $display("checks %0d errors %0d", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
