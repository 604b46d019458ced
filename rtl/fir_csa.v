// Carry-save adder taking three rows to a sum and a carry row.
module fir_csa #(
    parameter WIDTH = 26
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-2:0] low_a = a[WIDTH-2:0];
    wire [WIDTH-2:0] low_b = b[WIDTH-2:0];
    wire [WIDTH-2:0] low_c = c[WIDTH-2:0];
    wire [WIDTH-2:0] majority = (low_a & low_b) | (low_a & low_c) | (low_b & low_c);

    assign sum   = a ^ b ^ c;
    assign carry = {majority, 1'b0};

endmodule
