// Signed 32-bit integer to binary32, round to nearest even, in three stages.
module fp_from_int (
    input  wire        clk,
    input  wire [31:0] number,
    output wire [31:0] value
);

    // STAGE 1, MAGNITUDE
    reg        s1_negative;
    reg [31:0] s1_magnitude;

    always @(posedge clk) begin
        s1_negative  <= number[31];
        s1_magnitude <= number[31] ? (32'd0 - number) : number;
    end

    // STAGE 2, NORMALIZE
    wire [4:0] leading;
    wire       zero;

    fp_lzc #(
        .LEVELS (5)
    ) u_lzc (
        .value (s1_magnitude),
        .count (leading),
        .zero  (zero)
    );

    reg        s2_negative;
    reg        s2_zero;
    reg [4:0]  s2_leading;
    reg [30:0] s2_normal;   // leading one dropped

    always @(posedge clk) begin
        s2_negative <= s1_negative;
        s2_zero     <= zero;
        s2_leading  <= leading;
        s2_normal   <= s1_magnitude[30:0] << leading;
    end

    // STAGE 3, ROUND
    wire        round_up  = s2_normal[7] & ((|s2_normal[6:0]) | s2_normal[8]);
    wire        carry;
    wire [22:0] fraction;
    assign {carry, fraction} = {1'b0, s2_normal[30:8]} + {23'd0, round_up};
    wire [7:0]  exponent  = 8'd158 - {3'd0, s2_leading} + {7'd0, carry};

    assign value = s2_zero ? 32'd0 : {s2_negative, exponent, fraction};

endmodule
