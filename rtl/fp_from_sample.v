// Exact binary32 value of a 12-bit sample times 2^-11.
module fp_from_sample (
    input  wire [11:0] sample,
    output wire [31:0] value
);

    wire        negative  = sample[11];
    wire [11:0] magnitude = negative ? (12'd0 - sample) : sample;

    reg [3:0] leading;
    integer   bit_index;

    always @(*) begin
        leading = 4'd0;
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
            if (magnitude[bit_index])
                leading = 4'd11 - bit_index[3:0];
    end

    wire [10:0] fraction = magnitude[10:0] << leading;
    wire [7:0]  exponent = 8'd127 - {4'd0, leading};

    assign value = (magnitude == 12'd0) ? 32'd0 : {negative, exponent, fraction, 12'd0};

endmodule
