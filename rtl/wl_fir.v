// Transposed widely linear FIR with rounding, saturation and the east output registers.
module wl_fir #(
    parameter TAPS = 4
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [11:0]          x_i,
    input  wire [11:0]          x_q,
    input  wire                 x_valid,
    input  wire                 coef_load,
    input  wire [24*TAPS-1:0]   coef_direct,
    input  wire [24*TAPS-1:0]   coef_conj,
    input  wire                 coef_swap,
    input  wire                 scan_en,
    output reg  [15:0]          eq_i,
    output reg  [15:0]          eq_q,
    output reg                  eq_valid
);

    // Round to nearest by adding half of the dropped 7 bits at the oldest tap
    localparam [27:0] ROUNDING = 28'd64;

    // FIRST SET AFTER RESET
    // Samples that arrive before the first swap enter as zero, so the old
    // coefficients, uncleared after reset, never reach the sum.
    reg  set_loaded;
    wire sample_enable = x_valid & ~rst & (set_loaded | coef_swap);

    always @(posedge clk) begin
        if (rst)
            set_loaded <= 1'b0;
        else if (coef_swap)
            set_loaded <= 1'b1;
    end

    // TAPS, OLDEST WEST
    wire [27:0] partial_i [0:TAPS];
    wire [27:0] partial_q [0:TAPS];

    assign partial_i[TAPS] = ROUNDING;
    assign partial_q[TAPS] = ROUNDING;

    genvar tap;
    generate
        for (tap = TAPS - 1; tap >= 0; tap = tap - 1) begin : g_tap
            fir_tap u_tap (
                .clk           (clk),
                .rst           (rst),
                .scan_en       (scan_en),
                .sample_i      (x_i),
                .sample_q      (x_q),
                .sample_enable (sample_enable),
                .coef_load     (coef_load),
                .coef_direct   (coef_direct[24*tap+23:24*tap]),
                .coef_conj     (coef_conj[24*tap+23:24*tap]),
                .coef_swap     (coef_swap),
                .partial_in_i  (partial_i[tap+1]),
                .partial_in_q  (partial_q[tap+1]),
                .partial_out_i (partial_i[tap]),
                .partial_out_q (partial_q[tap])
            );
        end
    endgenerate

    // R1 ROUNDING AND SATURATION
    wire [20:0] total_i = partial_i[0][27:7];
    wire [20:0] total_q = partial_q[0][27:7];
    wire        overflow_i = ~(&total_i[20:15]) & (|total_i[20:15]);
    wire        overflow_q = ~(&total_q[20:15]) & (|total_q[20:15]);
    reg  [15:0] rounded_i;
    reg  [15:0] rounded_q;

    always @(posedge clk) begin
        if (overflow_i)
            rounded_i <= {total_i[20], {15{~total_i[20]}}};
        else
            rounded_i <= total_i[15:0];

        if (overflow_q)
            rounded_q <= {total_q[20], {15{~total_q[20]}}};
        else
            rounded_q <= total_q[15:0];
    end

    // O1 OUTPUT REGISTERS
    always @(posedge clk) begin
        eq_i <= rounded_i;
        eq_q <= rounded_q;
    end

    // VALID PIPELINE, I2 TO O1
    reg [4:0] valid_stage;

    always @(posedge clk) begin
        if (rst) begin
            valid_stage <= 5'b0;
            eq_valid    <= 1'b0;
        end else begin
            valid_stage <= {valid_stage[3:0], sample_enable};
            eq_valid    <= valid_stage[4];
        end
    end

endmodule
