`timescale 1ns/1ps

module handshake_tb;

    integer src_half = 625;   // ps
    integer dst_half = 471;   // ps

    reg src_clk = 1'b0;
    reg dst_clk = 1'b0;
    reg src_rst = 1'b1;
    reg dst_rst = 1'b1;

    always #(src_half * 1ps) src_clk = ~src_clk;
    always #(dst_half * 1ps) dst_clk = ~dst_clk;

    reg         src_valid = 1'b0;
    reg  [15:0] src_data  = 16'b0;
    wire        src_ready;
    wire        dst_valid;
    wire [15:0] dst_data;
    reg         dst_ack   = 1'b0;

    integer errors = 0;
    integer checks = 0;

    handshake #(.WIDTH(16)) dut (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_valid (src_valid),
        .src_data  (src_data),
        .src_ready (src_ready),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_valid (dst_valid),
        .dst_data  (dst_data),
        .dst_ack   (dst_ack)
    );

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors < 30)
            $display("ERROR %0t %s", $time, text);
    endtask

    // SOURCE
    // Words are numbered; the source offers the next one after the previous was loaded.
    reg [15:0] loaded [0:4095];
    integer    loaded_count = 0;
    integer    source_gap = 0;
    reg        source_on = 1'b1;
    reg [15:0] word_number = 16'd1;

    reg source_taken;
    reg ready_last = 1'b0;

    always @(posedge src_clk) begin
        source_taken = 1'b0;
        if (src_ready && ready_last)
            fail("src_ready longer than one cycle");
        ready_last = src_ready;
        if (!src_rst && src_valid && src_ready) begin
            loaded[loaded_count % 4096] = src_data;
            loaded_count = loaded_count + 1;
            source_taken = 1'b1;
        end
        #(10ps);
        if (src_rst || source_taken)
            src_valid = 1'b0;
        if (!src_rst && !src_valid && source_on && ($urandom % 100) >= source_gap) begin
            src_valid = 1'b1;
            src_data  = word_number;
            word_number = word_number + 16'd1;
        end
    end

    // DESTINATION
    reg [15:0] delivered [0:4095];
    integer    delivered_count = 0;
    integer    ack_wait = 0;
    integer    waited = 0;
    reg [15:0] held_seen = 16'b0;
    reg        valid_last = 1'b0;

    always @(posedge dst_clk) begin
        if (dst_valid && valid_last && dst_data !== held_seen)
            fail("dst_data changed while valid");
        valid_last = dst_valid;
        held_seen  = dst_data;
        if (!dst_rst && dst_ack && dst_valid) begin
            delivered[delivered_count % 4096] = dst_data;
            delivered_count = delivered_count + 1;
        end
        #(10ps);
        dst_ack = 1'b0;
        if (dst_valid && !dst_rst) begin
            if (waited >= ack_wait) begin
                dst_ack = 1'b1;
                waited = 0;
            end else begin
                waited = waited + 1;
            end
        end
    end

    // CHECKS
    // Every delivered word was loaded, in order. A word may repeat only after a destination reset
    // and may be missing only after a source reset.
    integer delivered_checked = 0;
    integer loaded_index = 0;

    task automatic check_delivery(input logic allow_repeat, input logic allow_loss);
        while (delivered_checked < delivered_count) begin
            integer found;
            found = -1;
            if (allow_repeat && loaded_index > 0 && delivered[delivered_checked % 4096] == loaded[(loaded_index - 1) % 4096])
                found = loaded_index - 1;
            for (integer k = loaded_index; k < loaded_count && found < 0; k = k + 1)
                if (delivered[delivered_checked % 4096] == loaded[k % 4096])
                    found = k;
            checks = checks + 1;
            if (found < 0)
                fail($sformatf("delivered %h was never loaded", delivered[delivered_checked % 4096]));
            else if (found > loaded_index && !allow_loss)
                fail($sformatf("words %0d to %0d were lost", loaded_index, found - 1));
            else if (found < loaded_index - 1 || (found == loaded_index - 1 && !allow_repeat))
                fail($sformatf("delivered %h twice", delivered[delivered_checked % 4096]));
            if (found >= 0)
                loaded_index = found + 1;
            delivered_checked = delivered_checked + 1;
        end
    endtask

    task automatic settle;
        source_on = 1'b0;
        #(200ns);
        checks = checks + 1;
        if (dut.request || dut.acknowledge || dst_valid)
            fail("handshake not idle");
        source_on = 1'b1;
    endtask

    // RESETS
    // A reset of one side, 100 ns long, starting a given number of its own cycles after a load.
    task automatic reset_after_load(input logic source_side, input integer offset);
        @(posedge src_clk iff (src_valid && src_ready));
        if (source_side) begin
            repeat (offset) @(posedge src_clk);
            #(10ps);
            src_rst = 1'b1;
            #(100ns);
            @(posedge src_clk);
            #(10ps);
            src_rst = 1'b0;
        end else begin
            repeat (offset) @(posedge dst_clk);
            #(10ps);
            dst_rst = 1'b1;
            #(100ns);
            @(posedge dst_clk);
            #(10ps);
            dst_rst = 1'b0;
        end
    endtask

    // SEQUENCE
    integer seed;
    integer ratio;
    integer offset;
    integer side;
    integer delivered_before;
    integer loaded_base;
    integer delivered_base;

    initial begin
        #(2ms);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        for (ratio = 0; ratio < 2; ratio = ratio + 1) begin
            // A slow source into a fast destination, then the other way
            src_half = ratio ? 471 : 625;
            dst_half = ratio ? 5000 : 471;
            source_on = 1'b0;
            src_rst = 1'b1;
            dst_rst = 1'b1;
            #(120ns);
            src_rst = 1'b0;
            dst_rst = 1'b0;
            #(20ns);
            check_delivery(1'b1, 1'b1);
            loaded_index = loaded_count;
            loaded_base = loaded_count;
            delivered_base = delivered_count;
            source_on = 1'b1;

            // Streaming without resets: every word once, in order
            for (integer k = 0; k < 200; k = k + 1) begin
                source_gap = $urandom % 50;
                ack_wait = $urandom % 4;
                @(posedge src_clk iff (src_valid && src_ready));
            end
            settle();
            check_delivery(1'b0, 1'b0);
            checks = checks + 1;
            if (delivered_count - delivered_base != loaded_count - loaded_base)
                fail($sformatf("%0d loaded, %0d delivered", loaded_count - loaded_base, delivered_count - delivered_base));

            // Each side reset in each cycle of a transfer
            for (side = 0; side < 2; side = side + 1) begin
                for (offset = 0; offset < 16; offset = offset + 1) begin
                    source_gap = 0;
                    ack_wait = offset % 3;
                    reset_after_load(side == 1, offset);
                    delivered_before = delivered_count;
                    repeat (4) @(posedge src_clk iff (src_valid && src_ready));
                    settle();
                    check_delivery(side == 0, side == 1);
                    checks = checks + 1;
                    if (delivered_count < delivered_before + 3)
                        fail("transfers did not resume after a reset");
                end
            end
        end

        $display("loaded %0d delivered %0d", loaded_count, delivered_count);
        $display("checks %0d errors %0d", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
