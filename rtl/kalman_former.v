// Measurement former: five product sums over a bank and their conversion to binary32.
module kalman_former (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire         pair_valid,
    input  wire [35:0]  pair,        // {ref_q, ref_i, obs_i}
    input  wire         convert,
    output wire         converted,
    output wire [159:0] sums
);

    // PAIR REGISTER
    reg        pair_valid_q;
    reg [11:0] obs_i;
    reg [11:0] ref_i;
    reg [11:0] ref_q;

    always @(posedge clk) begin
        obs_i <= pair[11:0];
        ref_i <= pair[23:12];
        ref_q <= pair[35:24];
    end

    // PARTIAL PRODUCTS
    // Each product is split at bit 6 of its second factor, and the two halves are added in the accumulator.
    wire [59:0] first  = {obs_i, obs_i, ref_i, ref_q, ref_i};
    wire [59:0] second = {ref_q, ref_i, ref_q, ref_q, ref_i};
    reg  [94:0] low_products;    // five of 19 bits
    reg  [89:0] high_products;   // five of 18 bits
    reg         products_valid;

    genvar term;
    generate
        for (term = 0; term < 5; term = term + 1) begin : product
            wire signed [11:0] factor   = first[12 * term +: 12];
            wire        [11:0] other    = second[12 * term +: 12];
            wire signed [18:0] low      = factor * $signed({1'b0, other[5:0]});
            wire signed [17:0] high     = factor * $signed(other[11:6]);

            always @(posedge clk) begin
                low_products[19 * term +: 19]  <= low;
                high_products[18 * term +: 18] <= high;
            end
        end
    endgenerate

    // ACCUMULATORS
    reg [159:0] totals;

    generate
        for (term = 0; term < 5; term = term + 1) begin : accumulate
            wire [31:0] low_term  = {{13{low_products[19 * term + 18]}}, low_products[19 * term +: 19]};
            wire [31:0] high_term = {{8{high_products[18 * term + 17]}}, high_products[18 * term +: 18], 6'd0};

            always @(posedge clk) begin
                if (clear)
                    totals[32 * term +: 32] <= 32'd0;
                else if (products_valid)
                    totals[32 * term +: 32] <= totals[32 * term +: 32] + low_term + high_term;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst | clear) begin
            pair_valid_q   <= 1'b0;
            products_valid <= 1'b0;
        end else begin
            pair_valid_q   <= pair_valid;
            products_valid <= pair_valid_q;
        end
    end

    // CONVERSION
    // One converter takes the five totals in turn.
    reg  [2:0]  convert_index;
    reg  [2:0]  result_valid;
    reg  [1:0]  capture_valid;
    reg         converting;
    reg  [159:0] values;
    wire [31:0] value;
    wire [255:0] totals_padded = {96'd0, totals};   // index 5 to 7 reads zero

    fp_from_int u_convert (
        .clk    (clk),
        .number (totals_padded[32 * convert_index +: 32]),
        .value  (value)
    );

    always @(posedge clk) begin
        if (rst | clear) begin
            converting    <= 1'b0;
            convert_index <= 3'd0;
            result_valid  <= 3'd0;
            capture_valid <= 2'd0;
        end else begin
            if (convert) begin
                converting    <= 1'b1;
                convert_index <= 3'd0;
            end else if (converting) begin
                if (convert_index == 3'd4)
                    converting <= 1'b0;
                else
                    convert_index <= convert_index + 3'd1;
            end
            result_valid  <= {result_valid[1:0], converting & (convert_index == 3'd4)};
            capture_valid <= {capture_valid[0], converting};
        end
    end

    // results arrive in order, two cycles after their index is presented
    reg [2:0] index_delay [1:2];

    always @(posedge clk) begin
        index_delay[1] <= convert_index;
        index_delay[2] <= index_delay[1];
    end

    // Write each sum at a fixed slot, because a write at a variable offset becomes a select with a negative start
    // in the netlist that synthesis writes, and the simulator reads that select as zero.
    generate
        for (term = 0; term < 5; term = term + 1) begin : result
            always @(posedge clk) begin
                if (capture_valid[1] && index_delay[2] == term)
                    values[32 * term +: 32] <= value;
            end
        end
    endgenerate

    assign converted = result_valid[2];
    assign sums      = values;

endmodule
