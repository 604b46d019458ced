// Leading-zero count of a power-of-two wide word by a binary tree.
module fp_lzc #(
    parameter LEVELS = 7
) (
    input  wire [(1 << LEVELS) - 1:0] value,
    output wire [LEVELS - 1:0]        count,
    output wire                       zero
);

    localparam WIDTH = 1 << LEVELS;

    // Level l holds WIDTH >> l nodes, each with a zero flag and an l-bit count.
    genvar level;
    genvar node;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : tree
            localparam NODES = WIDTH >> level;
            localparam COUNT = (level == 0) ? 1 : level;
            wire [NODES - 1:0] zeros;

            if (level == 0) begin : leaf
                assign zeros = ~value;
            end else begin : merge
                wire [NODES * COUNT - 1:0] counts;

                for (node = 0; node < NODES; node = node + 1) begin : pair
                    wire high_zero = tree[level - 1].zeros[2 * node + 1];
                    wire low_zero  = tree[level - 1].zeros[2 * node];

                    assign zeros[node] = high_zero & low_zero;

                    if (level == 1) begin : first
                        assign counts[node] = high_zero;
                    end else begin : upper
                        wire [level - 2:0] high_count = tree[level - 1].merge.counts[(2 * node + 1) * (level - 1) +: level - 1];
                        wire [level - 2:0] low_count  = tree[level - 1].merge.counts[(2 * node) * (level - 1) +: level - 1];
                        assign counts[node * COUNT +: COUNT] = high_zero ? {1'b1, low_count} : {1'b0, high_count};
                    end
                end
            end
        end
    endgenerate

    assign count = tree[LEVELS].merge.counts;
    assign zero  = tree[LEVELS].zeros[0];

endmodule
