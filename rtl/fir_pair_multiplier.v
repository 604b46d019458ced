// Two 12 x 12 Booth multipliers on one shared operand, summed in carry-save form.
module fir_pair_multiplier #(
    parameter NEGATE_FIRST  = 0,
    parameter NEGATE_SECOND = 0
) (
    input  wire [5:0]  negative,
    input  wire [5:0]  single,
    input  wire [5:0]  double,
    input  wire [11:0] first,
    input  wire [11:0] second,
    output wire [25:0] sum,
    output wire [25:0] carry
);

    // Each partial product keeps 13 bits with its sign bit inverted, and the
    // sum of the -2^(2j+12) terms this leaves is folded into one constant row.
    localparam [25:0] SIGN_OFFSET = 26'd0 - 26'd2 * 26'd5591040;

    // PARTIAL PRODUCTS
    wire [5:0]  flip_first  = negative ^ {6{NEGATE_FIRST[0]}};
    wire [5:0]  flip_second = negative ^ {6{NEGATE_SECOND[0]}};
    wire [25:0] row [0:12];

    genvar digit;
    generate
        for (digit = 0; digit < 6; digit = digit + 1) begin : g_digit
            wire [12:0] pick_first  = ({13{single[digit]}} & {first[11], first})
                                    | ({13{double[digit]}} & {first, 1'b0});
            wire [12:0] pick_second = ({13{single[digit]}} & {second[11], second})
                                    | ({13{double[digit]}} & {second, 1'b0});
            wire [12:0] term_first  = pick_first ^ {13{flip_first[digit]}};
            wire [12:0] term_second = pick_second ^ {13{flip_second[digit]}};
            wire [25:0] place_first  = {13'b0, ~term_first[12], term_first[11:0]} << (2 * digit);
            wire [25:0] place_second = {13'b0, ~term_second[12], term_second[11:0]} << (2 * digit);

            // Increment of the previous digit in the two free low bits
            if (digit == 0) begin : g_first_digit
                assign row[0] = place_first;
                assign row[1] = place_second;
            end else begin : g_later_digit
                assign row[2*digit]   = place_first  | ({25'b0, flip_first[digit-1]} << (2 * digit - 2));
                assign row[2*digit+1] = place_second | ({25'b0, flip_second[digit-1]} << (2 * digit - 2));
            end
        end
    endgenerate

    wire [1:0] last_increment = {flip_first[5] & flip_second[5], flip_first[5] ^ flip_second[5]};

    assign row[12] = SIGN_OFFSET | {14'b0, last_increment, 10'b0};

    // REDUCTION, 13 ROWS TO 2
    wire [25:0] level1_sum [0:3];
    wire [25:0] level1_carry [0:3];

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_level1
            fir_csa #(.WIDTH(26)) u_csa (
                .a     (row[3*group]),
                .b     (row[3*group+1]),
                .c     (row[3*group+2]),
                .sum   (level1_sum[group]),
                .carry (level1_carry[group])
            );
        end
    endgenerate

    wire [25:0] level2_sum [0:2];
    wire [25:0] level2_carry [0:2];

    fir_csa #(.WIDTH(26)) u_level2_0 (
        .a     (level1_sum[0]),
        .b     (level1_carry[0]),
        .c     (level1_sum[1]),
        .sum   (level2_sum[0]),
        .carry (level2_carry[0])
    );

    fir_csa #(.WIDTH(26)) u_level2_1 (
        .a     (level1_carry[1]),
        .b     (level1_sum[2]),
        .c     (level1_carry[2]),
        .sum   (level2_sum[1]),
        .carry (level2_carry[1])
    );

    fir_csa #(.WIDTH(26)) u_level2_2 (
        .a     (level1_sum[3]),
        .b     (level1_carry[3]),
        .c     (row[12]),
        .sum   (level2_sum[2]),
        .carry (level2_carry[2])
    );

    wire [25:0] level3_sum [0:1];
    wire [25:0] level3_carry [0:1];

    fir_csa #(.WIDTH(26)) u_level3_0 (
        .a     (level2_sum[0]),
        .b     (level2_carry[0]),
        .c     (level2_sum[1]),
        .sum   (level3_sum[0]),
        .carry (level3_carry[0])
    );

    fir_csa #(.WIDTH(26)) u_level3_1 (
        .a     (level2_carry[1]),
        .b     (level2_sum[2]),
        .c     (level2_carry[2]),
        .sum   (level3_sum[1]),
        .carry (level3_carry[1])
    );

    wire [25:0] level4_sum;
    wire [25:0] level4_carry;

    fir_csa #(.WIDTH(26)) u_level4 (
        .a     (level3_sum[0]),
        .b     (level3_carry[0]),
        .c     (level3_sum[1]),
        .sum   (level4_sum),
        .carry (level4_carry)
    );

    fir_csa #(.WIDTH(26)) u_level5 (
        .a     (level4_sum),
        .b     (level4_carry),
        .c     (level3_carry[1]),
        .sum   (sum),
        .carry (carry)
    );

endmodule
