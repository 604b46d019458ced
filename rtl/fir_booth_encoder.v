// Radix-4 Booth recoding of one 12-bit sample into six signed digits.
module fir_booth_encoder (
    input  wire [11:0] operand,
    output wire [5:0]  negative,
    output wire [5:0]  single,
    output wire [5:0]  double
);

    wire [12:0] window = {operand, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < 6; digit = digit + 1) begin : g_digit
            wire high   = window[2*digit+2];
            wire middle = window[2*digit+1];
            wire low    = window[2*digit];

            assign negative[digit] = high;
            assign single[digit]   = middle ^ low;
            assign double[digit]   = (high & ~middle & ~low) | (~high & middle & low);
        end
    endgenerate

endmodule
