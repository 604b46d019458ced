`timescale 1ns/1ps

module capture_tb;

    localparam integer OBS_HALF = 471;   // ps
    localparam integer KAL_HALF = 625;   // ps

    reg obs_clk = 1'b0;
    reg kal_clk = 1'b0;
    reg obs_rst = 1'b1;
    reg kal_rst = 1'b1;
    reg test_mode = 1'b0;

    always #(OBS_HALF * 1ps) obs_clk = ~obs_clk;
    always #(KAL_HALF * 1ps) kal_clk = ~kal_clk;

    reg  [11:0] x_i = 12'b0;
    reg  [11:0] x_q = 12'b0;
    reg         x_valid = 1'b0;
    reg         x_flag = 1'b0;
    reg  [11:0] r_i = 12'b0;
    reg  [11:0] r_q = 12'b0;
    reg         r_valid = 1'b0;
    reg  [5:0]  active_context = 6'd0;
    reg         cap_trigger = 1'b0;
    reg         cap_continuous = 1'b0;
    wire        cap_busy;
    wire [1:0]  cap_owner;
    wire        cap_done;
    wire        cap_discard;
    wire        rd_ready;
    wire [5:0]  rd_context;
    reg         rd_en = 1'b0;
    reg  [7:0]  rd_addr = 8'b0;
    wire [63:0] rd_data;
    reg         rd_release = 1'b0;
    reg         rd_accept = 1'b1;

    integer errors = 0;
    integer checks = 0;

    capture dut (
        .obs_clk        (obs_clk),
        .obs_rst        (obs_rst),
        .kal_clk        (kal_clk),
        .kal_rst        (kal_rst),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .x_i            (x_i),
        .x_q            (x_q),
        .x_valid        (x_valid),
        .x_flag         (x_flag),
        .r_i            (r_i),
        .r_q            (r_q),
        .r_valid        (r_valid),
        .active_context (active_context),
        .cap_trigger    (cap_trigger),
        .cap_continuous (cap_continuous),
        .cap_busy       (cap_busy),
        .cap_owner      (cap_owner),
        .cap_done       (cap_done),
        .cap_discard    (cap_discard),
        .rd_accept      (rd_accept),
        .rd_ready       (rd_ready),
        .rd_context     (rd_context),
        .rd_en          (rd_en),
        .rd_addr        (rd_addr),
        .rd_data        (rd_data),
        .rd_release     (rd_release)
    );

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors < 30)
            $display("ERROR %0t %s", $time, text);
    endtask

    // SRAM CLOCK CHECKS
    // Per bank: never both gated clocks high, no phase shorter than the clk_obs half period,
    // and the pin mux select moves only while both gates are closed.
    realtime bank_edge [0:1];
    initial begin
        bank_edge[0] = 0.0;
        bank_edge[1] = 0.0;
    end

    always @(dut.bank_clk[0]) begin
        if ($realtime > 50.0 && $realtime - bank_edge[0] < (OBS_HALF - 1) * 1ps)
            fail($sformatf("bank 0 clock phase of %0.3f ns", $realtime - bank_edge[0]));
        bank_edge[0] = $realtime;
    end

    always @(dut.bank_clk[1]) begin
        if ($realtime > 50.0 && $realtime - bank_edge[1] < (OBS_HALF - 1) * 1ps)
            fail($sformatf("bank 1 clock phase of %0.3f ns", $realtime - bank_edge[1]));
        bank_edge[1] = $realtime;
    end

    always @(dut.g_bank[0].u_switch.gated_a or dut.g_bank[0].u_switch.gated_b) begin
        if (dut.g_bank[0].u_switch.gated_a && dut.g_bank[0].u_switch.gated_b)
            fail("bank 0 gets both clocks");
    end

    always @(dut.g_bank[1].u_switch.gated_a or dut.g_bank[1].u_switch.gated_b) begin
        if (dut.g_bank[1].u_switch.gated_a && dut.g_bank[1].u_switch.gated_b)
            fail("bank 1 gets both clocks");
    end

    realtime bank_rise_0 = 0.0;
    realtime select_move_0 = 0.0;

    always @(posedge dut.bank_clk[0]) begin
        bank_rise_0 = $realtime;
        if ($realtime > 50.0 && $realtime - select_move_0 < OBS_HALF * 1ps)
            fail("bank 0 clock edge right after a select change");
    end

    always @(dut.select_kal[0]) begin
        select_move_0 = $realtime;
        if ($realtime > 50.0 && $realtime - bank_rise_0 < OBS_HALF * 1ps)
            fail("bank 0 select changed at a clock edge");
        if ($realtime > 50.0 && (dut.g_bank[0].u_switch.gated_a || dut.g_bank[0].u_switch.gated_b))
            fail("bank 0 select changed with a clock high");
    end

    realtime bank_rise_1 = 0.0;
    realtime select_move_1 = 0.0;

    always @(posedge dut.bank_clk[1]) begin
        bank_rise_1 = $realtime;
        if ($realtime > 50.0 && $realtime - select_move_1 < OBS_HALF * 1ps)
            fail("bank 1 clock edge right after a select change");
    end

    always @(dut.select_kal[1]) begin
        select_move_1 = $realtime;
        if ($realtime > 50.0 && $realtime - bank_rise_1 < OBS_HALF * 1ps)
            fail("bank 1 select changed at a clock edge");
        if ($realtime > 50.0 && (dut.g_bank[1].u_switch.gated_a || dut.g_bank[1].u_switch.gated_b))
            fail("bank 1 select changed with a clock high");
    end

    // OBSERVED STREAM
    // Each cycle carries a unique pair. The last 256 pairs are kept, so a finished capture can be
    // predicted from the cycles just before cap_done.
    integer    gap_per_mille  = 0;
    integer    flag_per_mille = 0;
    reg [23:0] sample = 24'd0;
    reg [63:0] history [0:511];
    reg [5:0]  history_context [0:511];
    reg        history_ok [0:511];
    integer    history_head = 0;
    reg        pair_ok_last = 1'b0;
    reg        flag_last = 1'b0;

    reg [63:0] expected_data [0:63][0:255];
    reg [5:0]  expected_context [0:63];
    integer    expected_count = 0;
    integer    discards = 0;
    integer    done_count = 0;

    always @(posedge obs_clk) begin
        // Record the pair presented in the cycle that ends now
        history[history_head % 512]         = {12'b0, active_context[3:0], r_q, r_i, x_q, x_i};
        history_context[history_head % 512] = active_context;
        history_ok[history_head % 512]      = x_valid & r_valid & ~x_flag;
        history_head = history_head + 1;

        if (!obs_rst && cap_discard) begin
            discards = discards + 1;
            if (pair_ok_last)
                fail("discard after a good pair");
        end
        if (!obs_rst && cap_done) begin
            done_count = done_count + 1;
            // cap_done follows the last pair by one cycle
            for (integer k = 0; k < 256; k = k + 1) begin
                integer slot;
                slot = (history_head - 2 - 255 + k) % 512;
                if (!history_ok[slot])
                    fail("finished capture holds a bad pair");
                expected_data[expected_count % 64][k] = history[slot];
            end
            expected_context[expected_count % 64] = history_context[(history_head - 2 - 255) % 512];
            expected_count = expected_count + 1;
        end
        pair_ok_last = x_valid & r_valid & ~x_flag;

        #(10ps);
        sample = sample + 24'd1;
        x_i = sample[11:0];
        x_q = sample[23:12];
        r_i = 12'($urandom);
        r_q = 12'($urandom);
        x_valid = ($urandom % 1000) >= gap_per_mille;
        r_valid = ($urandom % 1000) >= gap_per_mille;
        if (flag_last)
            active_context = 6'($urandom);
        flag_last = x_flag;
        x_flag = ($urandom % 1000) < flag_per_mille;
    end

    // ENGINE MODEL
    integer read_count = 0;
    integer next_expected = 0;
    integer lost = 0;
    integer hold_cycles = 0;
    integer stall_per_mille = 0;
    reg     allow_loss = 1'b0;
    reg     engine_on = 1'b1;

    task automatic engine_read_bank;
        integer match;
        integer issued;
        integer received;
        reg [7:0] pipe_addr [0:2];
        reg       pipe_valid [0:2];
        reg [63:0] bank [0:255];
        reg        aborted;

        issued = 0;
        received = 0;
        aborted = 1'b0;
        pipe_valid[0] = 1'b0;
        pipe_valid[1] = 1'b0;
        pipe_valid[2] = 1'b0;
        while (received < 256 && !aborted) begin
            @(posedge kal_clk);
            if (kal_rst) begin
                aborted = 1'b1;
            end else begin
                // Data two cycles after rd_en
                if (pipe_valid[1]) begin
                    bank[pipe_addr[1]] = rd_data;
                    received = received + 1;
                end
                pipe_valid[1] = pipe_valid[0];
                pipe_addr[1]  = pipe_addr[0];
                pipe_valid[0] = rd_en;
                pipe_addr[0]  = rd_addr;
                #(10ps);
                if (issued < 256 && ($urandom % 1000) >= stall_per_mille) begin
                    rd_en = 1'b1;
                    rd_addr = 8'(issued);
                    issued = issued + 1;
                end else begin
                    rd_en = 1'b0;
                end
            end
        end
        #(10ps);
        rd_en = 1'b0;
        if (aborted)
            return;

        repeat (hold_cycles) @(posedge kal_clk);
        checks = checks + 1;
        if (cap_owner !== (2'b01 << dut.u_read.hold_bank))
            fail($sformatf("cap_owner %b while bank %0d is read", cap_owner, dut.u_read.hold_bank));

        // Match against the finished captures, in order; lost ones may be skipped under resets
        match = -1;
        for (integer e = next_expected; e < expected_count && match < 0; e = e + 1) begin
            integer same;
            same = (expected_context[e % 64] == rd_context);
            for (integer k = 0; k < 256 && same; k = k + 1)
                same = (expected_data[e % 64][k] == bank[k]);
            if (same)
                match = e;
        end
        checks = checks + 1;
        if (match < 0) begin
            fail($sformatf("bank read %0d matches no finished capture", read_count));
            if (next_expected < expected_count)
                for (integer k = 0; k < 256; k = k + 1)
                    if (expected_data[next_expected % 64][k] != bank[k] && errors < 4)
                        $display("  pair %0d read %h expected %h context %0d expected %0d", k, bank[k],
                                 expected_data[next_expected % 64][k], rd_context, expected_context[next_expected % 64]);
        end else begin
            if (match != next_expected && !allow_loss)
                fail($sformatf("bank read %0d is capture %0d, expected %0d", read_count, match, next_expected));
            lost = lost + match - next_expected;
            next_expected = match + 1;
        end
        read_count = read_count + 1;

        @(posedge kal_clk);
        #(10ps);
        rd_release = 1'b1;
        @(posedge kal_clk);
        #(10ps);
        rd_release = 1'b0;
    endtask

    initial begin
        forever begin
            @(posedge kal_clk);
            if (rd_ready && !kal_rst && engine_on)
                engine_read_bank();
        end
    end

    // rd_ready is low from the second reset cycle on
    reg kal_reset_last = 1'b0;

    always @(posedge kal_clk) begin
        if (kal_rst && kal_reset_last && rd_ready)
            fail("rd_ready during kal reset");
        kal_reset_last <= kal_rst;
    end

    // RESET DRIVERS
    // Where each reset landed: [0] during a fill, [1] during a read
    integer obs_reset_hits [0:1];
    integer kal_reset_hits [0:1];
    initial begin
        obs_reset_hits[0] = 0;
        obs_reset_hits[1] = 0;
        kal_reset_hits[0] = 0;
        kal_reset_hits[1] = 0;
    end

    function automatic integer filling;
        return (dut.u_write.armed && dut.u_write.count != 8'd0) ? 1 : 0;
    endfunction

    function automatic integer reading;
        return rd_ready ? 1 : 0;
    endfunction

    task automatic obs_reset(input integer cycles);
        @(posedge obs_clk);
        #(10ps);
        obs_reset_hits[0] = obs_reset_hits[0] + filling();
        obs_reset_hits[1] = obs_reset_hits[1] + reading();
        obs_rst = 1'b1;
        repeat (cycles) @(posedge obs_clk);
        #(10ps);
        obs_rst = 1'b0;
    endtask

    task automatic kal_reset(input integer cycles);
        @(posedge kal_clk);
        #(10ps);
        kal_reset_hits[0] = kal_reset_hits[0] + filling();
        kal_reset_hits[1] = kal_reset_hits[1] + reading();
        kal_rst = 1'b1;
        repeat (cycles) @(posedge kal_clk);
        #(10ps);
        kal_rst = 1'b0;
    endtask

    task automatic wait_reads(input integer target, input integer limit_ns);
        integer waited;
        waited = 0;
        while (read_count < target && waited < limit_ns) begin
            #(1ns);
            waited = waited + 1;
        end
        checks = checks + 1;
        if (read_count < target)
            fail($sformatf("only %0d banks read, expected %0d", read_count, target));
    endtask

    // SEQUENCE
    integer seed;
    integer step;
    integer lost_before;
    integer discards_before;

    initial begin
        #(3ms);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        #(120ns);
        @(posedge obs_clk);
        #(10ps);
        obs_rst = 1'b0;
        @(posedge kal_clk);
        #(10ps);
        kal_rst = 1'b0;
        #(50ns);

        // One triggered capture
        checks = checks + 1;
        if (cap_busy)
            fail("busy before any request");
        @(posedge obs_clk);
        #(10ps);
        cap_trigger = 1'b1;
        @(posedge obs_clk);
        #(10ps);
        cap_trigger = 1'b0;
        wait_reads(1, 2000);
        checks = checks + 1;
        if (cap_busy || done_count != 1)
            fail($sformatf("after one trigger busy %b, %0d captures", cap_busy, done_count));

        // A flag in the first cycle of a capture discards it, and the capture restarts after it
        discards_before = discards;
        @(posedge obs_clk);
        #(10ps);
        cap_trigger = 1'b1;
        @(posedge obs_clk);
        #(10ps);
        cap_trigger = 1'b0;
        step = 0;
        while (step == 0) begin
            @(posedge obs_clk);
            #(20ps);
            if (dut.u_write.capturing && dut.u_write.count == 8'd0 && x_valid && r_valid) begin
                x_flag = 1'b1;
                step = 1;
            end
        end
        wait_reads(2, 2000);
        checks = checks + 1;
        if (discards != discards_before + 1 || done_count != 2)
            fail($sformatf("flag in the first cycle of a capture gave %0d discards and %0d captures",
                           discards - discards_before, done_count - 1));

        // A stopped engine takes no bank: both banks fill and wait with cap_owner low
        rd_accept = 1'b0;
        for (step = 0; step < 2; step = step + 1) begin
            @(posedge obs_clk);
            #(10ps);
            cap_trigger = 1'b1;
            @(posedge obs_clk);
            #(10ps);
            cap_trigger = 1'b0;
            wait (done_count == 3 + step);
        end
        #(300ns);
        checks = checks + 1;
        if (cap_owner !== 2'b00 || rd_ready || read_count != 2)
            fail($sformatf("stopped engine: cap_owner %b rd_ready %b, %0d banks read", cap_owner, rd_ready,
                           read_count));
        rd_accept = 1'b1;
        wait_reads(4, 4000);

        // Continuous with gaps and flags
        gap_per_mille = 2;
        flag_per_mille = 1;
        stall_per_mille = 100;
        cap_continuous = 1'b1;
        wait_reads(16, 60000);
        checks = checks + 1;
        if (discards == 0)
            fail("no capture was discarded");

        // Slow engine: both banks fill, the older is offered first
        hold_cycles = 900;
        gap_per_mille = 0;
        flag_per_mille = 0;
        wait_reads(22, 60000);

        // Common reset released in either order: the read side never claims a bank on its own
        allow_loss = 1'b1;
        for (step = 0; step < 2; step = step + 1) begin
            fork
                obs_reset(600 + step * 500);
                kal_reset(480 + (1 - step) * 400);
            join
            wait_reads(read_count + 2, 20000);
        end

        // Resets alone and together, at random points of fills and reads
        hold_cycles = 0;
        gap_per_mille = 1;
        for (step = 0; step < 36; step = step + 1) begin
            #(($urandom % 1500) * 1ns);
            case (step % 3)
                0: obs_reset(107 + $urandom % 50);
                1: kal_reset(80 + $urandom % 50);
                default: fork
                    obs_reset(107 + $urandom % 50);
                    begin
                        #(($urandom % 300) * 1ns);
                        kal_reset(80 + $urandom % 50);
                    end
                join
            endcase
        end

        checks = checks + 1;
        if (obs_reset_hits[0] < 2 || obs_reset_hits[1] < 2 || kal_reset_hits[0] < 2 || kal_reset_hits[1] < 2)
            fail($sformatf("resets landed in fills %0d %0d and reads %0d %0d, at least 2 each wanted",
                           obs_reset_hits[0], kal_reset_hits[0], obs_reset_hits[1], kal_reset_hits[1]));

        // Capture keeps running after the resets and loses nothing once the lost banks are passed
        wait_reads(read_count + 2, 30000);
        lost_before = lost;
        wait_reads(read_count + 5, 30000);
        checks = checks + 1;
        if (lost != lost_before)
            fail($sformatf("%0d captures lost without a reset", lost - lost_before));

        // Test mode keeps every SRAM disabled
        engine_on = 1'b0;
        #(2us);
        test_mode = 1'b1;
        repeat (2000) begin
            @(obs_clk or kal_clk);
            if (dut.g_bank[0].g_half[0].ce || dut.g_bank[0].g_half[1].ce
                || dut.g_bank[1].g_half[0].ce || dut.g_bank[1].g_half[1].ce)
                fail("SRAM enabled in test mode");
        end
        checks = checks + 1;

        $display("captures %0d reads %0d discards %0d lost %0d", expected_count, read_count, discards, lost);
        $display("obs resets in fills %0d reads %0d, kal resets in fills %0d reads %0d",
                 obs_reset_hits[0], obs_reset_hits[1], kal_reset_hits[0], kal_reset_hits[1]);
        $display("checks %0d errors %0d", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
