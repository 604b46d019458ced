// Issue stage, FMA, register file and result handling of the Kalman engine.
module kalman_datapath (
    input  wire         clk,
    input  wire         rst,

    // FETCHED WORD, ONE CYCLE AHEAD
    input  wire [5:0]   fetch_a_source,
    input  wire [5:0]   fetch_b_source,
    input  wire [5:0]   fetch_c_source,

    // ISSUED WORD
    input  wire         issue,
    input  wire [5:0]   a_source,
    input  wire         a_negate,
    input  wire         a_bypass,
    input  wire [5:0]   b_source,
    input  wire         b_bypass,
    input  wire [5:0]   c_source,
    input  wire         c_negate,
    input  wire         c_bypass,
    input  wire [4:0]   destination,
    input  wire         write,
    input  wire         mirror,
    input  wire         check,
    input  wire         positive,
    input  wire         capture,
    input  wire         clamp,
    input  wire [2:0]   tap_part,

    // STATE LOAD
    input  wire         load_write,
    input  wire [1:0]   load_word,
    input  wire [63:0]  load_a,
    input  wire [63:0]  load_b,

    // OPERAND SOURCES
    input  wire [31:0]  q,
    input  wire [31:0]  r,
    input  wire [31:0]  s_min,
    input  wire [159:0] sums,
    input  wire [83:0]  pairs,

    // RESULTS
    input  wire         nonfinite_clear,
    output reg          nonfinite,
    output wire         nonfinite_now,
    output wire [287:0] state,
    output wire [63:0]  gain,
    output wire         tap_write,
    output wire [2:0]   tap_select,
    output wire [11:0]  tap_fixed,
    output wire [11:0]  tap_fixed_negated
);

    // Source codes 0 to 31 are registers, 32 and up are the values below, and 32 itself is +0. Pair fields in pairs are
    // {yQ current, xQ next, xI next, xQ current, xI current, xQ previous, xI previous}, 12 bits each.
    localparam [5:0] SOURCE_HALF       = 6'd33;
    localparam [5:0] SOURCE_ONE        = 6'd34;
    localparam [5:0] SOURCE_TWO        = 6'd35;
    localparam [5:0] SOURCE_QUARTER    = 6'd36;
    localparam [5:0] SOURCE_Q          = 6'd37;
    localparam [5:0] SOURCE_R          = 6'd38;
    localparam [5:0] SOURCE_SUM        = 6'd39;   // to 43
    localparam [5:0] SOURCE_PAIR       = 6'd44;   // to 50
    localparam [5:0] SOURCE_SEED_NOW   = 6'd51;
    localparam [5:0] SOURCE_SEED_HELD  = 6'd52;
    localparam [5:0] SOURCE_CLAMP_NOW  = 6'd53;
    localparam [5:0] SOURCE_CLAMP_HELD = 6'd54;

    wire [31:0] result;
    reg  [31:0] last_result;
    wire [31:0] clamp_now;
    wire [31:0] seed_now;
    reg  [31:0] clamp_held;
    reg  [31:0] seed_held;

    // SPECIAL OPERANDS
    wire [17:0] fetch_sources = {fetch_c_source, fetch_b_source, fetch_a_source};
    reg  [95:0] special;

    wire [95:0]  pairs_padded = {12'd0, pairs};   // out-of-range fields read zero
    wire [255:0] sums_padded  = {96'd0, sums};

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : operand
            wire [5:0]  source      = fetch_sources[6 * slot +: 6];
            wire [2:0]  pair_offset = source[2:0] - SOURCE_PAIR[2:0];
            wire [2:0]  sum_offset  = source[2:0] - SOURCE_SUM[2:0];
            wire [11:0] sample      = pairs_padded[12 * pair_offset +: 12];
            wire [31:0] sample_value;
            reg  [31:0] value;

            fp_from_sample u_sample (
                .sample (sample),
                .value  (sample_value)
            );

            always @(*) begin
                case (source)
                    SOURCE_HALF:       value = 32'h3F00_0000;
                    SOURCE_ONE:        value = 32'h3F80_0000;
                    SOURCE_TWO:        value = 32'h4000_0000;
                    SOURCE_QUARTER:    value = 32'h3E80_0000;
                    SOURCE_Q:          value = q;
                    SOURCE_R:          value = r;
                    SOURCE_SEED_NOW:   value = seed_now;
                    SOURCE_SEED_HELD:  value = seed_held;
                    SOURCE_CLAMP_NOW:  value = clamp_now;
                    SOURCE_CLAMP_HELD: value = clamp_held;
                    default: begin
                        if (source >= SOURCE_PAIR && source < SOURCE_PAIR + 6'd7)
                            value = sample_value;
                        else if (source >= SOURCE_SUM && source < SOURCE_SUM + 6'd5)
                            value = sums_padded[32 * sum_offset +: 32];
                        else
                            value = 32'd0;
                    end
                endcase
            end

            always @(posedge clk) begin
                special[32 * slot +: 32] <= value;
            end
        end
    endgenerate

    // ISSUE
    wire [31:0] a_register;
    wire [31:0] b_register;
    wire [31:0] c_register;

    // The bypass takes the result in the cycle it is written, so an operation can issue exactly one
    // latency after the one it depends on.
    wire [31:0] a_value = a_source[5] ? special[31:0]  : a_bypass ? result : a_register;
    wire [31:0] b_value = b_source[5] ? special[63:32] : b_bypass ? result : b_register;
    wire [31:0] c_value = c_source[5] ? special[95:64] : c_bypass ? result : c_register;

    fp_fma u_fma (
        .clk    (clk),
        .a      ({a_value[31] ^ a_negate, a_value[30:0]}),
        .b      (b_value),
        .c      ({c_value[31] ^ c_negate, c_value[30:0]}),
        .result (result)
    );

    // RESULT TRACKING
    // Stages 1 to 5 follow the FMA, stage 6 is the cycle after the write.
    reg [5:0] track_valid;
    reg [4:0] track_destination [1:5];
    reg [4:0] track_write;
    reg [4:0] track_mirror;
    reg [5:0] track_check;
    reg [5:0] track_positive;
    reg [5:0] track_capture;
    reg [5:0] track_clamp;
    reg [2:0] track_tap [1:6];

    always @(posedge clk) begin
        if (rst) begin
            track_valid <= 6'd0;
        end else begin
            track_valid <= {track_valid[4:0], issue};
        end
    end

    integer stage;

    always @(posedge clk) begin
        track_destination[1] <= destination;
        track_write          <= {track_write[3:0], write};
        track_mirror         <= {track_mirror[3:0], mirror};
        track_check          <= {track_check[4:0], check};
        track_positive       <= {track_positive[4:0], positive};
        track_capture        <= {track_capture[4:0], capture};
        track_clamp          <= {track_clamp[4:0], clamp};
        track_tap[1]         <= tap_part;
        for (stage = 2; stage <= 5; stage = stage + 1)
            track_destination[stage] <= track_destination[stage - 1];
        for (stage = 2; stage <= 6; stage = stage + 1)
            track_tap[stage] <= track_tap[stage - 1];
        last_result <= result;
    end

    wire written = track_valid[4] & track_write[4];
    wire after   = track_valid[5];

    kalman_regfile u_regfile (
        .clk           (clk),
        .result_write  (written),
        .result_index  (track_destination[5]),
        .result_mirror (track_mirror[4]),
        .result        (result),
        .load_write    (load_write),
        .load_word     (load_word),
        .load_a        (load_a),
        .load_b        (load_b),
        .a_index       (a_source[4:0]),
        .b_index       (b_source[4:0]),
        .c_index       (c_source[4:0]),
        .a_data        (a_register),
        .b_data        (b_register),
        .c_data        (c_register),
        .state         (state),
        .gain          (gain)
    );

    // CLAMP AND SEED
    // S < S_MIN compares with subnormals read as zero, and a NaN on either side never clamps.
    wire        clamp_enable  = after & track_clamp[5];
    wire [30:0] value_size    = (last_result[30:23] == 8'd0) ? 31'd0 : last_result[30:0];
    wire [30:0] minimum_size  = (s_min[30:23] == 8'd0) ? 31'd0 : s_min[30:0];
    wire        value_nan     = (last_result[30:23] == 8'hFF) & (|last_result[22:0]);
    wire        minimum_nan   = (s_min[30:23] == 8'hFF) & (|s_min[22:0]);
    wire        value_below   = (value_size == 31'd0 && minimum_size == 31'd0) ? 1'b0
                              : (last_result[31] != s_min[31]) ? last_result[31]
                              : last_result[31] ? (value_size > minimum_size)
                              : (value_size < minimum_size);
    wire        replace       = clamp_enable & ~value_nan & ~minimum_nan & value_below;

    assign clamp_now = replace ? s_min : last_result;

    fp_seed u_seed (
        .value (clamp_now),
        .seed  (seed_now)
    );

    wire capture_now = after & track_capture[5];

    always @(posedge clk) begin
        if (capture_now) begin
            clamp_held <= clamp_now;
            seed_held  <= seed_now;
        end
    end

    // DROPPED UPDATES
    // An update is dropped for any value that is not finite, and also where S before its clamp or a new
    // diagonal entry of P is below zero, because P is then no longer positive definite in FP32.
    wire result_nonfinite = after & track_check[5] & (clamp_now[30:23] == 8'hFF);
    wire seed_nonfinite   = capture_now & (seed_now[30:23] == 8'hFF);
    wire result_negative  = after & track_positive[5] & last_result[31] & (last_result[30:23] != 8'd0)
                          & ~value_nan;

    assign nonfinite_now = nonfinite | result_nonfinite | seed_nonfinite | result_negative;

    always @(posedge clk) begin
        if (rst | nonfinite_clear)
            nonfinite <= 1'b0;
        else
            nonfinite <= nonfinite_now;
    end

    // TAP PARTS
    assign tap_write  = after & (track_tap[6] != 3'd0);
    assign tap_select = track_tap[6];

    fp_to_fixed u_fixed (
        .value         (last_result),
        .fixed         (tap_fixed),
        .fixed_negated (tap_fixed_negated)
    );

endmodule
