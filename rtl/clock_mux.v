// Glitch-free test clock mux: scan_clk in test mode, else the functional clock.
module clock_mux #(
    parameter QUIET = 2
) (
    input  wire func_clk,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    wire            test_seen;
    reg [QUIET-1:0] func_history;   // newest in bit 0
    reg             func_open;
    reg             test_allowed;
    wire            test_open;
    wire            func_gated;
    wire            test_gated;

    // GATE CONTROL
    // The functional gate opens only after test_allowed has been low for QUIET cycles, longer than
    // a test clock half period.
    sync_bit u_test_sync (
        .clk (func_clk),
        .d   (test_mode),
        .q   (test_seen)
    );

    always @(posedge func_clk) begin
        func_history <= {func_history[QUIET-2:0], ~test_seen};
        func_open    <= ~test_seen & (&func_history);
        test_allowed <= test_seen & ~func_open;
    end

    // FUNCTIONAL GATE
    // The gate test inputs stay low: forcing either gate open would merge the two clocks.
    clock_gate u_func_gate (
        .clk     (func_clk),
        .en      (func_open),
        .test_en (1'b0),
        .gclk    (func_gated)
    );

    // TEST GATE
    assign test_open = test_mode & test_allowed;

    clock_gate u_test_gate (
        .clk     (test_clk),
        .en      (test_open),
        .test_en (1'b0),
        .gclk    (test_gated)
    );

    // OUTPUT
    OR2x2_ASAP7_75t_R u_clock_or (
        .A (func_gated),
        .B (test_gated),
        .Y (clk_out)
    );

endmodule
