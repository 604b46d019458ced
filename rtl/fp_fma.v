// Binary32 fused multiply-add in five stages with one rounding and flush to zero.
module fp_fma (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire [31:0] c,
    output wire [31:0] result
);

    // The sum is formed in a 77-bit window. The product sits at bits 49:2, the addend at bits 75:52 before
    // its right shift, and bit 0 collects the addend bits shifted below the window.

    function [95:0] compress48;
        input [47:0] x;
        input [47:0] y;
        input [47:0] z;
        begin
            compress48[47:0]  = x ^ y ^ z;
            compress48[95:48] = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
        end
    endfunction

    function [155:0] compress78;
        input [77:0] x;
        input [77:0] y;
        input [77:0] z;
        begin
            compress78[77:0]   = x ^ y ^ z;
            compress78[155:78] = {(x[76:0] & y[76:0]) | (x[76:0] & z[76:0]) | (y[76:0] & z[76:0]), 1'b0};
        end
    endfunction

    function [4:0] trailing_zeros;
        input [22:0] fraction;
        integer bit_index;
        begin
            trailing_zeros = 5'd23;
            for (bit_index = 22; bit_index >= 0; bit_index = bit_index - 1)
                if (fraction[bit_index])
                    trailing_zeros = bit_index[4:0];
        end
    endfunction

    // OPERAND REGISTERS
    reg [31:0] a_q;
    reg [31:0] b_q;
    reg [31:0] c_q;

    always @(posedge clk) begin
        a_q <= a;
        b_q <= b;
        c_q <= c;
    end

    // STAGE 1, CLASSIFY AND MULTIPLY
    wire [7:0] a_exponent = a_q[30:23];
    wire [7:0] b_exponent = b_q[30:23];
    wire [7:0] c_exponent = c_q[30:23];

    wire a_zero = (a_exponent == 8'd0);
    wire b_zero = (b_exponent == 8'd0);
    wire c_zero = (c_exponent == 8'd0);
    wire a_top  = (a_exponent == 8'hFF);
    wire b_top  = (b_exponent == 8'hFF);
    wire c_top  = (c_exponent == 8'hFF);
    wire a_nan  = a_top & (|a_q[22:0]);
    wire b_nan  = b_top & (|b_q[22:0]);
    wire c_nan  = c_top & (|c_q[22:0]);
    wire a_inf  = a_top & ~(|a_q[22:0]);
    wire b_inf  = b_top & ~(|b_q[22:0]);
    wire c_inf  = c_top & ~(|c_q[22:0]);

    wire product_sign = a_q[31] ^ b_q[31];
    wire product_zero = a_zero | b_zero;
    wire product_inf  = a_inf | b_inf;

    wire special_nan = a_nan | b_nan | c_nan | (a_inf & b_zero) | (b_inf & a_zero)
                     | (product_inf & c_inf & (product_sign ^ c_q[31]));
    wire special_inf = product_inf | c_inf;
    wire inf_sign    = product_inf ? product_sign : c_q[31];

    // Exponents
    wire signed [10:0] shift_raw = $signed({3'b0, a_exponent}) + $signed({3'b0, b_exponent})
                                 - $signed({3'b0, c_exponent}) - 11'sd100;
    wire addend_reference = product_zero | (~c_zero & shift_raw[10]);
    wire [6:0] shift = addend_reference     ? 7'd0
                     : (shift_raw > 11'sd127) ? 7'd127
                     : shift_raw[6:0];
    wire signed [10:0] exponent_base = addend_reference
                                     ? $signed({3'b0, c_exponent}) + 11'sd1
                                     : $signed({3'b0, a_exponent}) + $signed({3'b0, b_exponent}) - 11'sd99;

    wire [23:0] a_mantissa = {1'b1, a_q[22:0]};
    wire [23:0] b_mantissa = {1'b1, b_q[22:0]};
    wire [23:0] c_mantissa = c_zero ? 24'd0 : {1'b1, c_q[22:0]};

    // Partial products, 24 rows reduced to 4
    wire [47:0] partial [0:23];
    wire [47:0] level1 [0:15];
    wire [47:0] level2 [0:10];
    wire [47:0] level3 [0:7];
    wire [47:0] level4 [0:5];
    wire [47:0] level5 [0:3];

    genvar row;
    generate
        for (row = 0; row < 24; row = row + 1) begin : rows
            assign partial[row] = {24'd0, a_mantissa & {24{b_mantissa[row]}}} << row;
        end
        for (row = 0; row < 8; row = row + 1) begin : compress1
            assign {level1[2 * row + 1], level1[2 * row]} = compress48(partial[3 * row], partial[3 * row + 1],
                                                                       partial[3 * row + 2]);
        end
        for (row = 0; row < 5; row = row + 1) begin : compress2
            assign {level2[2 * row + 1], level2[2 * row]} = compress48(level1[3 * row], level1[3 * row + 1],
                                                                       level1[3 * row + 2]);
        end
        for (row = 0; row < 3; row = row + 1) begin : compress3
            assign {level3[2 * row + 1], level3[2 * row]} = compress48(level2[3 * row], level2[3 * row + 1],
                                                                       level2[3 * row + 2]);
        end
        for (row = 0; row < 2; row = row + 1) begin : compress4
            assign {level4[2 * row + 1], level4[2 * row]} = compress48(level3[3 * row], level3[3 * row + 1],
                                                                       level3[3 * row + 2]);
        end
        for (row = 0; row < 2; row = row + 1) begin : compress5
            assign {level5[2 * row + 1], level5[2 * row]} = compress48(level4[3 * row], level4[3 * row + 1],
                                                                       level4[3 * row + 2]);
        end
    endgenerate

    assign level2[10] = level1[15];
    assign level3[6]  = level2[9];
    assign level3[7]  = level2[10];
    assign level4[4]  = level3[6];
    assign level4[5]  = level3[7];

    reg [47:0]        s1_row0;
    reg [47:0]        s1_row1;
    reg [47:0]        s1_row2;
    reg [47:0]        s1_row3;
    reg [23:0]        s1_addend;
    reg [4:0]         s1_addend_zeros;
    reg [6:0]         s1_shift;
    reg signed [10:0] s1_exponent;
    reg               s1_product_zero;
    reg               s1_product_sign;
    reg               s1_addend_sign;
    reg               s1_nan;
    reg               s1_inf;
    reg               s1_inf_sign;

    always @(posedge clk) begin
        s1_row0         <= level5[0];
        s1_row1         <= level5[1];
        s1_row2         <= level5[2];
        s1_row3         <= level5[3];
        s1_addend       <= c_mantissa;
        s1_addend_zeros <= trailing_zeros(c_q[22:0]);
        s1_shift        <= shift;
        s1_exponent     <= exponent_base;
        s1_product_zero <= product_zero;
        s1_product_sign <= product_sign;
        s1_addend_sign  <= c_q[31];
        s1_nan          <= special_nan;
        s1_inf          <= special_inf;
        s1_inf_sign     <= inf_sign;
    end

    // STAGE 2, ALIGN AND COMPRESS
    wire        subtract = s1_product_sign ^ s1_addend_sign;
    wire [75:0] addend_shifted = {1'b0, s1_addend, 51'd0} >> s1_shift;
    wire        addend_sticky = (|s1_addend) & ({1'b0, s1_shift} >= {3'b0, s1_addend_zeros} + 8'd52);
    wire [77:0] addend_term = {1'b0, addend_shifted, addend_sticky} ^ {78{subtract}};

    wire [47:0] product_mask = {48{~s1_product_zero}};
    wire [47:0] product0 = s1_row0 & product_mask;
    wire [47:0] product1 = s1_row1 & product_mask;
    wire [47:0] product2 = s1_row2 & product_mask;
    wire [47:0] product3 = s1_row3 & product_mask;

    wire [47:0] product_sum0;
    wire [47:0] product_carry0;
    wire [47:0] product_sum1;
    wire [47:0] product_carry1;
    assign {product_carry0, product_sum0} = compress48(product0, product1, product2);
    assign {product_carry1, product_sum1} = compress48(product_sum0, product_carry0, product3);

    wire [77:0] window_sum;
    wire [77:0] window_carry;
    assign {window_carry, window_sum} = compress78({28'd0, product_sum1, 2'b00}, {28'd0, product_carry1, 2'b00},
                                                   addend_term);

    reg [77:0]        s2_sum;
    reg [77:0]        s2_carry;
    reg               s2_subtract;
    reg               s2_product_sign;
    reg               s2_addend_sign;
    reg signed [10:0] s2_exponent;
    reg               s2_nan;
    reg               s2_inf;
    reg               s2_inf_sign;

    always @(posedge clk) begin
        s2_sum          <= window_sum;
        s2_carry        <= window_carry;
        s2_subtract     <= subtract;
        s2_product_sign <= s1_product_sign;
        s2_addend_sign  <= s1_addend_sign;
        s2_exponent     <= s1_exponent;
        s2_nan          <= s1_nan;
        s2_inf          <= s1_inf;
        s2_inf_sign     <= s1_inf_sign;
    end

    // STAGE 3, ADD
    // A subtraction forms X + ~Y = X - Y - 1. A non-negative total gives X - Y by the carry-in adder, a
    // negative one gives Y - X as its complement, so no second negation is needed.
    wire [77:0] total       = s2_sum + s2_carry;
    wire [76:0] total_plus  = s2_sum[76:0] + s2_carry[76:0] + 77'd1;
    wire        addend_wins = s2_subtract & total[77];
    wire [76:0] magnitude   = ~s2_subtract ? total[76:0]
                            : addend_wins  ? ~total[76:0]
                            : total_plus[76:0];

    reg [76:0]        s3_magnitude;
    reg               s3_sign;
    reg               s3_subtract;
    reg signed [10:0] s3_exponent;
    reg               s3_nan;
    reg               s3_inf;
    reg               s3_inf_sign;

    always @(posedge clk) begin
        s3_magnitude <= magnitude;
        s3_sign      <= addend_wins ? s2_addend_sign : s2_product_sign;
        s3_subtract  <= s2_subtract;
        s3_exponent  <= s2_exponent;
        s3_nan       <= s2_nan;
        s3_inf       <= s2_inf;
        s3_inf_sign  <= s2_inf_sign;
    end

    // STAGE 4, NORMALIZE
    wire [6:0] leading_zeros;
    wire       magnitude_zero;

    fp_lzc #(
        .LEVELS (7)
    ) u_lzc (
        .value ({s3_magnitude, 51'd0}),
        .count (leading_zeros),
        .zero  (magnitude_zero)
    );

    // Shift from the widest step down, so each step waits only for its own count bit.
    wire [76:0] shift64 = leading_zeros[6] ? {s3_magnitude[12:0], 64'd0} : s3_magnitude;
    wire [76:0] shift32 = leading_zeros[5] ? {shift64[44:0], 32'd0} : shift64;
    wire [76:0] shift16 = leading_zeros[4] ? {shift32[60:0], 16'd0} : shift32;
    wire [76:0] shift8  = leading_zeros[3] ? {shift16[68:0], 8'd0} : shift16;
    wire [76:0] shift4  = leading_zeros[2] ? {shift8[72:0], 4'd0} : shift8;
    wire [76:0] shift2  = leading_zeros[1] ? {shift4[74:0], 2'd0} : shift4;
    wire [76:0] normal  = leading_zeros[0] ? {shift2[75:0], 1'd0} : shift2;

    wire [12:0] sticky_groups;

    genvar group;
    generate
        for (group = 0; group < 13; group = group + 1) begin : sticky
            assign sticky_groups[group] = |normal[4 * group +: 4];
        end
    endgenerate

    reg [24:0]        s4_mantissa;
    reg [12:0]        s4_sticky;
    reg [6:0]         s4_shift;
    reg signed [10:0] s4_exponent;
    reg               s4_sign;
    reg               s4_zero;
    reg               s4_nan;
    reg               s4_inf;
    reg               s4_inf_sign;

    always @(posedge clk) begin
        s4_mantissa <= normal[76:52];
        s4_sticky   <= sticky_groups;
        s4_shift    <= leading_zeros;
        s4_exponent <= s3_exponent;
        s4_sign     <= s3_sign & ~(magnitude_zero & s3_subtract);
        s4_zero     <= magnitude_zero;
        s4_nan      <= s3_nan;
        s4_inf      <= s3_inf;
        s4_inf_sign <= s3_inf_sign;
    end

    // STAGE 5, ROUND
    // A result just below 2^-126 whose 24 bits are all ones rounds to 2^-126 on the subnormal grid, so it
    // stays normal while every other tiny result is flushed.
    wire [23:0]        mantissa     = s4_mantissa[24:1];
    wire               round_bit    = s4_mantissa[0];
    wire               sticky_bit   = |s4_sticky;
    wire               round_up     = round_bit & (sticky_bit | mantissa[0]);
    wire [22:0]        mantissa_up  = mantissa[22:0] + 23'd1;
    wire               all_ones     = &mantissa;
    wire               carry        = round_up & all_ones;
    wire signed [10:0] exponent     = s4_exponent - $signed({4'b0, s4_shift});
    wire [7:0]         exponent_up  = exponent[7:0] + 8'd1;
    wire               overflow     = (exponent > 11'sd254) | ((exponent == 11'sd254) & carry);
    wire               minimum      = (exponent == 11'sd0) & all_ones;
    wire               tiny         = exponent[10] | ((exponent == 11'sd0) & ~all_ones);
    wire [22:0]        fraction     = round_up ? mantissa_up : mantissa[22:0];
    wire [7:0]         exponent_out = carry ? exponent_up : exponent[7:0];

    assign result = s4_nan             ? 32'h7FC0_0000
                  : s4_inf             ? {s4_inf_sign, 8'hFF, 23'd0}
                  : s4_zero            ? {s4_sign, 31'd0}
                  : overflow           ? {s4_sign, 8'hFF, 23'd0}
                  : minimum            ? {s4_sign, 8'h01, 23'd0}
                  : tiny               ? {s4_sign, 31'd0}
                  : {s4_sign, exponent_out, fraction};

endmodule
