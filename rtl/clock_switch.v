// Glitch-free switch of one SRAM clock between two asynchronous clocks.
module clock_switch (
    input  wire clk_a,
    input  wire enable_a,
    output reg  open_a,
    output wire other_open_a,   // open_b seen on clk_a

    input  wire clk_b,
    input  wire enable_b,
    output reg  open_b,

    output wire gclk
);

    wire gated_a;
    wire gated_b;
    wire other_open_b;   // open_a seen on clk_b

    // SIDE A
    sync_bit u_b_seen_on_a (
        .clk (clk_a),
        .d   (open_b),
        .q   (other_open_a)
    );

    // A gate opens only while the other gate, seen on its own clock, is closed. Both enables come
    // from reset flops, so these need no reset of their own.
    always @(posedge clk_a) begin
        open_a <= enable_a & ~other_open_a;
    end

    // The gate test inputs stay low: forcing both gates open would merge the two clocks.
    clock_gate u_gate_a (
        .clk     (clk_a),
        .en      (open_a),
        .test_en (1'b0),
        .gclk    (gated_a)
    );

    // SIDE B
    sync_bit u_a_seen_on_b (
        .clk (clk_b),
        .d   (open_a),
        .q   (other_open_b)
    );

    always @(posedge clk_b) begin
        open_b <= enable_b & ~other_open_b;
    end

    clock_gate u_gate_b (
        .clk     (clk_b),
        .en      (open_b),
        .test_en (1'b0),
        .gclk    (gated_b)
    );

    // OUTPUT
    OR2x2_ASAP7_75t_R u_clock_or (
        .A (gated_a),
        .B (gated_b),
        .Y (gclk)
    );

endmodule
