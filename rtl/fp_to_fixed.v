// Binary32 to 12-bit fixed point with 10 fraction bits, for a value and for its negation.
module fp_to_fixed (
    input  wire [31:0] value,
    output wire [11:0] fixed,
    output wire [11:0] fixed_negated
);

    wire [7:0]  exponent = value[30:23];
    wire        zero     = (exponent == 8'd0);
    wire        top      = (exponent == 8'hFF);
    wire        nan      = top & (|value[22:0]);
    wire [23:0] mantissa = {1'b1, value[22:0]};

    // value * 1024 = mantissa * 2^(exponent - 140), so bits 35:24 after a shift of 128 - exponent
    wire        above    = (exponent >= 8'd129);
    wire        below    = (exponent <= 8'd114);
    wire [7:0]  shift    = 8'd128 - exponent;
    wire [35:0] scaled   = {mantissa, 12'd0} >> shift;
    wire [11:0] whole    = scaled[35:24];
    wire        half     = scaled[23];
    wire        rest     = |scaled[22:0];
    wire [12:0] rounded  = {1'b0, whole} + {12'd0, half & (rest | whole[0])};

    // Magnitude clipped to 2048, then signed and saturated for either sign
    wire [12:0] magnitude = (zero | nan | below) ? 13'd0
                          : (above | top)        ? 13'd4096
                          : rounded;

    function [11:0] signed_saturate;
        input        negative;
        input [12:0] size;
        begin
            if (negative)
                signed_saturate = (size >= 13'd2048) ? 12'h800 : (12'd0 - size[11:0]);
            else
                signed_saturate = (size >= 13'd2047) ? 12'h7FF : size[11:0];
        end
    endfunction

    assign fixed         = signed_saturate(value[31], magnitude);
    assign fixed_negated = signed_saturate(~value[31], magnitude);

endmodule
