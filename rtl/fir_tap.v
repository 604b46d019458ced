// One complex tap of the transposed widely linear FIR, both branches.
module fir_tap (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [11:0] sample_i,
    input  wire [11:0] sample_q,
    input  wire        sample_enable,
    input  wire        coef_load,
    input  wire [23:0] coef_direct,
    input  wire [23:0] coef_conj,
    input  wire        coef_swap,
    input  wire [27:0] partial_in_i,
    input  wire [27:0] partial_in_q,
    output reg  [27:0] partial_out_i,
    output reg  [27:0] partial_out_q
);

    // I2 OPERAND REGISTERS
    reg [11:0] operand_i;
    reg [11:0] operand_q;

    always @(posedge clk) begin
        operand_i <= sample_i & {12{sample_enable}};
        operand_q <= sample_q & {12{sample_enable}};
    end

    // COEFFICIENT REGISTERS
    reg        swap_now;
    reg [47:0] shadow;
    reg [47:0] active;
    wire       shadow_clk;
    wire       active_clk;

    always @(posedge clk) begin
        if (rst)
            swap_now <= 1'b0;
        else
            swap_now <= coef_swap;
    end

    clock_gate u_shadow_gate (
        .clk     (clk),
        .en      (coef_load),
        .test_en (scan_en),
        .gclk    (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow <= {coef_conj, coef_direct};
    end

    clock_gate u_active_gate (
        .clk     (clk),
        .en      (swap_now),
        .test_en (scan_en),
        .gclk    (active_clk)
    );

    always @(posedge active_clk) begin
        active <= shadow;
    end

    // The swap is registered here to keep the broadcast off the M1 path, so in
    // the swap cycle the flagged sample's products take the shadow set directly.
    wire [47:0] coefficient = swap_now ? shadow : active;

    wire [11:0] direct_real = coefficient[11:0];
    wire [11:0] direct_imag = coefficient[23:12];
    wire [11:0] conj_real   = coefficient[35:24];
    wire [11:0] conj_imag   = coefficient[47:36];

    // M1 PRODUCTS
    wire [5:0] negative_i;
    wire [5:0] single_i;
    wire [5:0] double_i;
    wire [5:0] negative_q;
    wire [5:0] single_q;
    wire [5:0] double_q;

    fir_booth_encoder u_encode_i (
        .operand  (operand_i),
        .negative (negative_i),
        .single   (single_i),
        .double   (double_i)
    );

    fir_booth_encoder u_encode_q (
        .operand  (operand_q),
        .negative (negative_q),
        .single   (single_q),
        .double   (double_q)
    );

    // I takes hr xi + gr xi and gi xq - hi xq
    wire [25:0] i_from_i_sum;
    wire [25:0] i_from_i_carry;
    wire [25:0] i_from_q_sum;
    wire [25:0] i_from_q_carry;

    fir_pair_multiplier #(
        .NEGATE_FIRST  (0),
        .NEGATE_SECOND (0)
    ) u_i_from_i (
        .negative (negative_i),
        .single   (single_i),
        .double   (double_i),
        .first    (direct_real),
        .second   (conj_real),
        .sum      (i_from_i_sum),
        .carry    (i_from_i_carry)
    );

    fir_pair_multiplier #(
        .NEGATE_FIRST  (0),
        .NEGATE_SECOND (1)
    ) u_i_from_q (
        .negative (negative_q),
        .single   (single_q),
        .double   (double_q),
        .first    (conj_imag),
        .second   (direct_imag),
        .sum      (i_from_q_sum),
        .carry    (i_from_q_carry)
    );

    // Q takes hi xi + gi xi and hr xq - gr xq
    wire [25:0] q_from_i_sum;
    wire [25:0] q_from_i_carry;
    wire [25:0] q_from_q_sum;
    wire [25:0] q_from_q_carry;

    fir_pair_multiplier #(
        .NEGATE_FIRST  (0),
        .NEGATE_SECOND (0)
    ) u_q_from_i (
        .negative (negative_i),
        .single   (single_i),
        .double   (double_i),
        .first    (direct_imag),
        .second   (conj_imag),
        .sum      (q_from_i_sum),
        .carry    (q_from_i_carry)
    );

    fir_pair_multiplier #(
        .NEGATE_FIRST  (0),
        .NEGATE_SECOND (1)
    ) u_q_from_q (
        .negative (negative_q),
        .single   (single_q),
        .double   (double_q),
        .first    (direct_real),
        .second   (conj_real),
        .sum      (q_from_q_sum),
        .carry    (q_from_q_carry)
    );

    reg [25:0] m1_i_from_i_sum;
    reg [25:0] m1_i_from_i_carry;
    reg [25:0] m1_i_from_q_sum;
    reg [25:0] m1_i_from_q_carry;
    reg [25:0] m1_q_from_i_sum;
    reg [25:0] m1_q_from_i_carry;
    reg [25:0] m1_q_from_q_sum;
    reg [25:0] m1_q_from_q_carry;

    always @(posedge clk) begin
        m1_i_from_i_sum   <= i_from_i_sum;
        m1_i_from_i_carry <= i_from_i_carry;
        m1_i_from_q_sum   <= i_from_q_sum;
        m1_i_from_q_carry <= i_from_q_carry;
        m1_q_from_i_sum   <= q_from_i_sum;
        m1_q_from_i_carry <= q_from_i_carry;
        m1_q_from_q_sum   <= q_from_q_sum;
        m1_q_from_q_carry <= q_from_q_carry;
    end

    // M2 TAP COMBINE
    wire [25:0] combine_i_sum;
    wire [25:0] combine_i_carry;
    wire [25:0] merge_i_sum;
    wire [25:0] merge_i_carry;
    wire [25:0] combine_q_sum;
    wire [25:0] combine_q_carry;
    wire [25:0] merge_q_sum;
    wire [25:0] merge_q_carry;

    fir_csa #(.WIDTH(26)) u_combine_i (
        .a     (m1_i_from_i_sum),
        .b     (m1_i_from_i_carry),
        .c     (m1_i_from_q_sum),
        .sum   (combine_i_sum),
        .carry (combine_i_carry)
    );

    fir_csa #(.WIDTH(26)) u_merge_i (
        .a     (combine_i_sum),
        .b     (combine_i_carry),
        .c     (m1_i_from_q_carry),
        .sum   (merge_i_sum),
        .carry (merge_i_carry)
    );

    fir_csa #(.WIDTH(26)) u_combine_q (
        .a     (m1_q_from_i_sum),
        .b     (m1_q_from_i_carry),
        .c     (m1_q_from_q_sum),
        .sum   (combine_q_sum),
        .carry (combine_q_carry)
    );

    fir_csa #(.WIDTH(26)) u_merge_q (
        .a     (combine_q_sum),
        .b     (combine_q_carry),
        .c     (m1_q_from_q_carry),
        .sum   (merge_q_sum),
        .carry (merge_q_carry)
    );

    reg [25:0] m2_i;
    reg [25:0] m2_q;

    always @(posedge clk) begin
        m2_i <= merge_i_sum + merge_i_carry;
        m2_q <= merge_q_sum + merge_q_carry;
    end

    // A1 PARTIAL SUM
    always @(posedge clk) begin
        partial_out_i <= {{2{m2_i[25]}}, m2_i} + partial_in_i;
        partial_out_q <= {{2{m2_q[25]}}, m2_q} + partial_in_q;
    end

endmodule
