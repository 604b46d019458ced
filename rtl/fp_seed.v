// Reciprocal seed of a binary32 value from a 128-entry table.
module fp_seed (
    input  wire [31:0] value,
    output wire [31:0] seed
);

    wire [7:0] exponent = value[30:23];
    wire       zero     = (exponent == 8'd0);
    wire       top      = (exponent == 8'hFF);
    wire       nan      = top & (|value[22:0]);

    // (1 + k/256) is the rounded reciprocal of the interval midpoint 1 + (2i + 1)/256
    reg [7:0] step;

    always @(*) begin
        case (value[22:16])
            7'd0: step = 8'd254;
            7'd1: step = 8'd250;
            7'd2: step = 8'd246;
            7'd3: step = 8'd242;
            7'd4: step = 8'd239;
            7'd5: step = 8'd235;
            7'd6: step = 8'd231;
            7'd7: step = 8'd228;
            7'd8: step = 8'd224;
            7'd9: step = 8'd221;
            7'd10: step = 8'd217;
            7'd11: step = 8'd214;
            7'd12: step = 8'd210;
            7'd13: step = 8'd207;
            7'd14: step = 8'd204;
            7'd15: step = 8'd201;
            7'd16: step = 8'd198;
            7'd17: step = 8'd194;
            7'd18: step = 8'd191;
            7'd19: step = 8'd188;
            7'd20: step = 8'd185;
            7'd21: step = 8'd182;
            7'd22: step = 8'd179;
            7'd23: step = 8'd177;
            7'd24: step = 8'd174;
            7'd25: step = 8'd171;
            7'd26: step = 8'd168;
            7'd27: step = 8'd165;
            7'd28: step = 8'd163;
            7'd29: step = 8'd160;
            7'd30: step = 8'd157;
            7'd31: step = 8'd155;
            7'd32: step = 8'd152;
            7'd33: step = 8'd150;
            7'd34: step = 8'd147;
            7'd35: step = 8'd145;
            7'd36: step = 8'd142;
            7'd37: step = 8'd140;
            7'd38: step = 8'd138;
            7'd39: step = 8'd135;
            7'd40: step = 8'd133;
            7'd41: step = 8'd131;
            7'd42: step = 8'd128;
            7'd43: step = 8'd126;
            7'd44: step = 8'd124;
            7'd45: step = 8'd122;
            7'd46: step = 8'd120;
            7'd47: step = 8'd117;
            7'd48: step = 8'd115;
            7'd49: step = 8'd113;
            7'd50: step = 8'd111;
            7'd51: step = 8'd109;
            7'd52: step = 8'd107;
            7'd53: step = 8'd105;
            7'd54: step = 8'd103;
            7'd55: step = 8'd101;
            7'd56: step = 8'd99;
            7'd57: step = 8'd97;
            7'd58: step = 8'd95;
            7'd59: step = 8'd94;
            7'd60: step = 8'd92;
            7'd61: step = 8'd90;
            7'd62: step = 8'd88;
            7'd63: step = 8'd86;
            7'd64: step = 8'd84;
            7'd65: step = 8'd83;
            7'd66: step = 8'd81;
            7'd67: step = 8'd79;
            7'd68: step = 8'd78;
            7'd69: step = 8'd76;
            7'd70: step = 8'd74;
            7'd71: step = 8'd73;
            7'd72: step = 8'd71;
            7'd73: step = 8'd69;
            7'd74: step = 8'd68;
            7'd75: step = 8'd66;
            7'd76: step = 8'd64;
            7'd77: step = 8'd63;
            7'd78: step = 8'd61;
            7'd79: step = 8'd60;
            7'd80: step = 8'd58;
            7'd81: step = 8'd57;
            7'd82: step = 8'd55;
            7'd83: step = 8'd54;
            7'd84: step = 8'd52;
            7'd85: step = 8'd51;
            7'd86: step = 8'd50;
            7'd87: step = 8'd48;
            7'd88: step = 8'd47;
            7'd89: step = 8'd45;
            7'd90: step = 8'd44;
            7'd91: step = 8'd43;
            7'd92: step = 8'd41;
            7'd93: step = 8'd40;
            7'd94: step = 8'd39;
            7'd95: step = 8'd37;
            7'd96: step = 8'd36;
            7'd97: step = 8'd35;
            7'd98: step = 8'd33;
            7'd99: step = 8'd32;
            7'd100: step = 8'd31;
            7'd101: step = 8'd30;
            7'd102: step = 8'd28;
            7'd103: step = 8'd27;
            7'd104: step = 8'd26;
            7'd105: step = 8'd25;
            7'd106: step = 8'd23;
            7'd107: step = 8'd22;
            7'd108: step = 8'd21;
            7'd109: step = 8'd20;
            7'd110: step = 8'd19;
            7'd111: step = 8'd18;
            7'd112: step = 8'd16;
            7'd113: step = 8'd15;
            7'd114: step = 8'd14;
            7'd115: step = 8'd13;
            7'd116: step = 8'd12;
            7'd117: step = 8'd11;
            7'd118: step = 8'd10;
            7'd119: step = 8'd9;
            7'd120: step = 8'd8;
            7'd121: step = 8'd7;
            7'd122: step = 8'd6;
            7'd123: step = 8'd5;
            7'd124: step = 8'd4;
            7'd125: step = 8'd3;
            7'd126: step = 8'd2;
            7'd127: step = 8'd1;
            default: step = 8'd0;
        endcase
    end

    // The result exponent is -E - 1, that is 253 minus the biased exponent, and flushes below 1.
    wire [7:0] seed_exponent = 8'd253 - exponent;
    wire       flushed       = (exponent >= 8'd253);

    assign seed = nan     ? 32'h7FC0_0000
                : zero    ? {value[31], 8'hFF, 23'd0}
                : top     ? {value[31], 31'd0}
                : flushed ? {value[31], 31'd0}
                : {value[31], seed_exponent, step, 15'd0};

endmodule
