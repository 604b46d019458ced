// On-chip clock controller for one fast clock domain.
module occ #(
    parameter QUIET = 6
) (
    input  wire fast_clk,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire scan_en,
    input  wire capture_select,
    output wire clk_out
);

    wire test_seen;
    wire scan_en_seen;
    wire select_seen;
    wire shift_seen;

    reg               shift_previous;
    reg [QUIET:0]     burst_delay;     // newest in bit 0
    reg [QUIET-1:0]   func_history;    // newest in bit 0
    reg               fast_open;
    reg               scan_allowed;
    wire              burst_start;
    wire              fast_request;
    wire              scan_open;
    wire              fast_gated;
    wire              scan_gated;

    // MODE SYNCHRONIZERS
    sync_bit u_test_sync (
        .clk (fast_clk),
        .d   (test_mode),
        .q   (test_seen)
    );

    sync_bit u_scan_en_sync (
        .clk (fast_clk),
        .d   (scan_en),
        .q   (scan_en_seen)
    );

    sync_bit u_select_sync (
        .clk (fast_clk),
        .d   (capture_select),
        .q   (select_seen)
    );

    assign shift_seen = test_seen & scan_en_seen;

    // GATE CONTROL
    // Every state here is a delay line of synchronized inputs, so it needs no reset and these flops
    // stay out of the scan chains. The fast gate opens only after scan_allowed has been low for QUIET
    // cycles, so a scan_clk pulse that was already high (up to 5 ns at 100 MHz) has ended by then.
    assign burst_start  = shift_previous & ~shift_seen & test_seen & select_seen;
    assign fast_request = ~test_seen | burst_start | (|burst_delay);

    always @(posedge fast_clk) begin
        shift_previous <= shift_seen;
        burst_delay    <= {burst_delay[QUIET-1:0], burst_start};
        func_history   <= {func_history[QUIET-2:0], ~test_seen};
        fast_open      <= (~test_seen & (&func_history)) | burst_delay[QUIET-1] | burst_delay[QUIET];
        scan_allowed   <= ~fast_request & ~fast_open;
    end

    // FAST GATE
    // The gate test inputs stay low: forcing either gate open would merge the two clocks.
    clock_gate u_fast_gate (
        .clk     (fast_clk),
        .en      (fast_open),
        .test_en (1'b0),
        .gclk    (fast_gated)
    );

    // SCAN GATE
    // scan_allowed reaches this latch asynchronously. It rises a full fast cycle after the last fast
    // pulse, so the low time between the two clocks is never shorter than a fast half period.
    assign scan_open = test_mode & scan_en & scan_allowed;

    clock_gate u_scan_gate (
        .clk     (scan_clk),
        .en      (scan_open),
        .test_en (1'b0),
        .gclk    (scan_gated)
    );

    // OUTPUT
    OR2x2_ASAP7_75t_R u_clock_or (
        .A (fast_gated),
        .B (scan_gated),
        .Y (clk_out)
    );

endmodule
