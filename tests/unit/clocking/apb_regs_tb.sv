`timescale 1ns/1ps

module apb_regs_tb;

    reg pclk    = 1'b0;
    reg obs_clk = 1'b0;
    reg kal_clk = 1'b0;
    reg prst    = 1'b1;
    reg obs_rst = 1'b1;
    reg kal_rst = 1'b1;

    always #5ns pclk = ~pclk;
    always #0.471ns obs_clk = ~obs_clk;
    always #0.625ns kal_clk = ~kal_clk;

    reg  [11:0] paddr   = 12'b0;
    reg         psel    = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite  = 1'b0;
    reg  [31:0] pwdata  = 32'b0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        irq;

    wire        obs_reg_valid;
    wire        obs_reg_write;
    wire [7:0]  obs_reg_addr;
    wire [31:0] obs_reg_wdata;
    reg  [31:0] obs_reg_rdata;
    wire        kal_reg_valid;
    wire        kal_reg_write;
    wire [7:0]  kal_reg_addr;
    wire [31:0] kal_reg_wdata;
    reg  [31:0] kal_reg_rdata;

    reg tap_late         = 1'b0;
    reg cap_discard      = 1'b0;
    reg bank_done        = 1'b0;
    reg update_nonfinite = 1'b0;

    integer errors = 0;
    integer checks = 0;

    apb_regs #(.TAPS(4)) dut (
        .pclk             (pclk),
        .prst             (prst),
        .paddr            (paddr),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .pwdata           (pwdata),
        .prdata           (prdata),
        .pready           (pready),
        .pslverr          (pslverr),
        .irq              (irq),
        .obs_clk          (obs_clk),
        .obs_rst          (obs_rst),
        .obs_reg_valid    (obs_reg_valid),
        .obs_reg_write    (obs_reg_write),
        .obs_reg_addr     (obs_reg_addr),
        .obs_reg_wdata    (obs_reg_wdata),
        .obs_reg_rdata    (obs_reg_rdata),
        .kal_clk          (kal_clk),
        .kal_rst          (kal_rst),
        .kal_reg_valid    (kal_reg_valid),
        .kal_reg_write    (kal_reg_write),
        .kal_reg_addr     (kal_reg_addr),
        .kal_reg_wdata    (kal_reg_wdata),
        .kal_reg_rdata    (kal_reg_rdata),
        .tap_late         (tap_late),
        .cap_discard      (cap_discard),
        .bank_done        (bank_done),
        .update_nonfinite (update_nonfinite)
    );

    task automatic fail(input string text);
        errors = errors + 1;
        $display("ERROR %0t %s", $time, text);
    endtask

    // DOMAIN BANKS
    // Each bank keeps 64 words, applies a write with reg_valid and answers one cycle later.
    reg [31:0] obs_bank [0:63];
    reg [31:0] kal_bank [0:63];
    integer    obs_accesses = 0;
    integer    kal_accesses = 0;
    reg        obs_valid_last = 1'b0;
    reg        obs_reset_last = 1'b0;
    reg        kal_valid_last = 1'b0;
    reg        kal_reset_last = 1'b0;

    always @(posedge obs_clk) begin
        obs_valid_last <= obs_reg_valid;
        obs_reset_last <= obs_rst;
        if (obs_reg_valid && obs_valid_last)
            fail("obs reg_valid longer than one cycle");
        if (obs_reg_valid) begin
            // The first reset cycle may still carry an access, which the reset overrides.
            if (obs_rst && obs_reset_last)
                fail("obs access during obs reset");
            obs_accesses = obs_accesses + 1;
            if (obs_reg_addr[1:0] != 2'b00)
                fail("obs reg_addr not aligned");
            obs_reg_rdata <= obs_bank[obs_reg_addr[7:2]];
            if (obs_reg_write)
                obs_bank[obs_reg_addr[7:2]] <= obs_reg_wdata;
        end else begin
            obs_reg_rdata <= 32'hDEAD_0B50;
        end
    end

    always @(posedge kal_clk) begin
        kal_valid_last <= kal_reg_valid;
        kal_reset_last <= kal_rst;
        if (kal_reg_valid && kal_valid_last)
            fail("kal reg_valid longer than one cycle");
        if (kal_reg_valid) begin
            // The first reset cycle may still carry an access, which the reset overrides.
            if (kal_rst && kal_reset_last)
                fail("kal access during kal reset");
            kal_accesses = kal_accesses + 1;
            kal_reg_rdata <= kal_bank[kal_reg_addr[7:2]];
            if (kal_reg_write)
                kal_bank[kal_reg_addr[7:2]] <= kal_reg_wdata;
        end else begin
            kal_reg_rdata <= 32'hDEAD_0CA1;
        end
    end

    // APB MASTER
    reg        apb_abort = 1'b0;
    reg [31:0] read_data;
    reg        read_error;
    reg        completed;

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        integer wait_cycles;
        @(posedge pclk);
        #1ns;
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(posedge pclk);
        #1ns;
        penable = 1'b1;
        wait_cycles = 0;
        completed = 1'b0;
        while (!completed && !apb_abort && wait_cycles < 200) begin
            @(posedge pclk);
            if (pready) begin
                completed  = 1'b1;
                read_data  = prdata;
                read_error = pslverr;
            end
            wait_cycles = wait_cycles + 1;
        end
        #1ns;
        if (!completed && !apb_abort)
            fail($sformatf("access to %h never completed", address));
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic error);
        apb_access(1'b0, address, 32'b0);
        checks = checks + 1;
        if (read_error !== error || (!error && read_data !== value) || (error && read_data !== 32'b0))
            fail($sformatf("read %h gave %h error %b, expected %h error %b", address, read_data, read_error, value, error));
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic error);
        apb_access(1'b1, address, value);
        checks = checks + 1;
        if (read_error !== error)
            fail($sformatf("write %h gave error %b, expected %b", address, read_error, error));
    endtask

    // RESETS
    // Resets are driven as the synchronizers give them: on the edges of their own clock.
    task automatic set_reset(input integer domain, input logic value);
        case (domain)
            0: begin @(posedge obs_clk); #10ps obs_rst = value; end
            1: begin @(posedge kal_clk); #10ps kal_rst = value; end
            default: begin @(posedge pclk); #10ps prst = value; end
        endcase
    endtask

    // EVENTS
    task automatic pulse_event(input integer which);
        case (which)
            0: begin @(posedge obs_clk); #10ps tap_late = 1'b1; @(posedge obs_clk); #10ps tap_late = 1'b0; end
            1: begin @(posedge obs_clk); #10ps cap_discard = 1'b1; @(posedge obs_clk); #10ps cap_discard = 1'b0; end
            2: begin @(posedge kal_clk); #10ps bank_done = 1'b1; @(posedge kal_clk); #10ps bank_done = 1'b0; end
            default: begin @(posedge kal_clk); #10ps update_nonfinite = 1'b1; @(posedge kal_clk); #10ps update_nonfinite = 1'b0; end
        endcase
    endtask

    // SEQUENCE
    integer    seed;
    integer    step;
    integer    index;
    integer    delay;
    integer    accesses_before;
    reg [11:0] address;
    reg [31:0] value;

    initial begin
        #(2ms);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (index = 0; index < 64; index = index + 1) begin
            obs_bank[index] = $urandom;
            kal_bank[index] = $urandom;
        end

        // pready stays low during the pclk reset
        psel = 1'b1;
        paddr = 12'h000;
        repeat (5) @(posedge pclk);
        checks = checks + 1;
        if (pready)
            fail("pready high during reset");
        psel = 1'b0;
        #(100ns);
        set_reset(2, 1'b0);
        set_reset(0, 1'b0);
        set_reset(1, 1'b0);
        #(50ns);

        // Local registers
        expect_read(12'h000, 32'h4F52_5851, 1'b0);
        expect_read(12'h004, 32'd4, 1'b0);
        expect_read(12'h008, 32'd0, 1'b0);
        expect_write(12'h000, 32'h1234_5678, 1'b0);
        expect_read(12'h000, 32'h4F52_5851, 1'b0);
        expect_write(12'h010, 32'hFFFF_FFFA, 1'b0);
        expect_read(12'h010, 32'h0000_000A, 1'b0);

        // Errors: unmapped and unaligned addresses have no effect
        accesses_before = obs_accesses + kal_accesses;
        expect_read(12'h014, 32'b0, 1'b1);
        expect_read(12'h0FC, 32'b0, 1'b1);
        expect_write(12'h300, 32'h1, 1'b1);
        expect_read(12'hFFC, 32'b0, 1'b1);
        expect_write(12'h101, 32'h1, 1'b1);
        expect_read(12'h202, 32'b0, 1'b1);
        expect_write(12'h012, 32'hF, 1'b1);
        expect_read(12'h010, 32'h0000_000A, 1'b0);
        checks = checks + 1;
        if (obs_accesses + kal_accesses != accesses_before)
            fail("refused access reached a bank");

        // Domain accesses
        for (step = 0; step < 60; step = step + 1) begin
            address = {($urandom % 2) ? 4'h2 : 4'h1, 2'b00, 4'($urandom), 2'b00};
            value = $urandom;
            if ($urandom % 2) begin
                expect_write(address, value, 1'b0);
                checks = checks + 1;
                if ((address[9] ? kal_bank[address[7:2]] : obs_bank[address[7:2]]) !== value)
                    fail($sformatf("write %h did not reach the bank", address));
            end else begin
                expect_read(address, address[9] ? kal_bank[address[7:2]] : obs_bank[address[7:2]], 1'b0);
            end
        end
        checks = checks + 1;
        if (obs_accesses + kal_accesses != accesses_before + 60)
            fail($sformatf("%0d bank accesses for 60 transfers", obs_accesses + kal_accesses - accesses_before));

        // Domain in reset: error, no access
        for (index = 0; index < 2; index = index + 1) begin
            set_reset(index, 1'b1);
            #(40ns);
            expect_read(12'h008, index ? 32'd2 : 32'd1, 1'b0);
            accesses_before = obs_accesses + kal_accesses;
            expect_write(index ? 12'h204 : 12'h104, 32'h5555_AAAA, 1'b1);
            expect_read(index ? 12'h204 : 12'h104, 32'b0, 1'b1);
            expect_read(index ? 12'h104 : 12'h204, index ? obs_bank[1] : kal_bank[1], 1'b0);
            checks = checks + 1;
            if (obs_accesses + kal_accesses != accesses_before + 1)
                fail("access reached a domain in reset");
            set_reset(index, 1'b0);
            #(40ns);
            expect_read(12'h008, 32'd0, 1'b0);
            expect_read(index ? 12'h208 : 12'h108, index ? kal_bank[2] : obs_bank[2], 1'b0);
        end

        // Domain reset in each phase of an outstanding access
        for (step = 0; step < 80; step = step + 1) begin
            index = step % 2;
            delay = $urandom % 60000;
            address = {index ? 4'h2 : 4'h1, 2'b00, 4'($urandom), 2'b00};
            value = $urandom;
            fork
                apb_access(1'b1, address, value);
                begin
                    #(delay * 1ps);
                    set_reset(index, 1'b1);
                    #(100ns);
                    set_reset(index, 1'b0);
                    accesses_before = obs_accesses + kal_accesses;
                end
            join
            checks = checks + 1;
            if (read_error === 1'b0 && (index ? kal_bank[address[7:2]] : obs_bank[address[7:2]]) !== value)
                fail("access completed without error but the write was lost");
            wait (index ? !dut.kal_reset_seen : !dut.obs_reset_seen);
            #(60ns);
            checks = checks + 1;
            if (obs_accesses + kal_accesses != accesses_before)
                fail("an access reached the bank after its reset ended");
            // The first access after the reset ends
            expect_read(address, index ? kal_bank[address[7:2]] : obs_bank[address[7:2]], 1'b0);
        end

        // pclk reset in each phase of an outstanding read: the next read returns its own data
        for (step = 0; step < 40; step = step + 1) begin
            index = step % 2;
            delay = $urandom % 50000;
            address = {index ? 4'h2 : 4'h1, 2'b00, 4'($urandom), 2'b00};
            fork
                apb_access(1'b0, address, 32'b0);
                begin
                    #(delay * 1ps);
                    set_reset(2, 1'b1);
                    apb_abort = 1'b1;
                end
            join
            psel = 1'b0;
            penable = 1'b0;
            apb_abort = 1'b0;
            repeat (3) @(posedge pclk);
            checks = checks + 1;
            if (pready)
                fail("pready high during reset");
            #(100ns);
            set_reset(2, 1'b0);
            address = {index ? 4'h1 : 4'h2, 2'b00, 4'($urandom), 2'b00};
            expect_read(address, address[9] ? kal_bank[address[7:2]] : obs_bank[address[7:2]], 1'b0);
            address[9:8] = address[9:8] ^ 2'b11;
            expect_read(address, address[9] ? kal_bank[address[7:2]] : obs_bank[address[7:2]], 1'b0);
        end

        // An access held in its access phase through the pclk reset completes after the release
        for (step = 0; step < 2; step = step + 1) begin
            address = step ? {4'h2, 2'b00, 4'($urandom), 2'b00} : 12'h000;
            value = step ? kal_bank[address[7:2]] : 32'h4F52_5851;
            set_reset(2, 1'b1);
            fork
                expect_read(address, value, 1'b0);
                begin
                    #(100ns);
                    set_reset(2, 1'b0);
                end
            join
        end

        // Events set IRQ_STATUS and irq, and write one clears
        expect_write(12'h00C, 32'hF, 1'b0);
        expect_write(12'h010, 32'h5, 1'b0);
        for (index = 0; index < 4; index = index + 1) begin
            pulse_event(index);
            #(60ns);
            expect_read(12'h00C, 32'd1 << index, 1'b0);
            @(posedge pclk);
            #1ns;
            checks = checks + 1;
            if (irq !== (index == 0 || index == 2))
                fail($sformatf("irq %b after event %0d", irq, index));
            expect_write(12'h00C, 32'd1 << index, 1'b0);
            expect_read(12'h00C, 32'd0, 1'b0);
            @(posedge pclk);
            #1ns;
            checks = checks + 1;
            if (irq !== 1'b0)
                fail("irq stays high after clear");
        end

        // A domain reset with a toggle set raises no event
        pulse_event(1);
        pulse_event(3);
        #(60ns);
        expect_write(12'h00C, 32'hF, 1'b0);
        for (step = 0; step < 20; step = step + 1) begin
            set_reset(step % 2, 1'b1);
            #(($urandom % 20000) * 1ps + 100ns);
            set_reset(step % 2, 1'b0);
            #(60ns);
        end
        expect_read(12'h00C, 32'd0, 1'b0);

        // An event right after a domain reset ends is kept
        set_reset(0, 1'b1);
        #(100ns);
        set_reset(0, 1'b0);
        pulse_event(0);
        #(60ns);
        expect_read(12'h00C, 32'd1, 1'b0);

        $display("checks %0d errors %0d", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
