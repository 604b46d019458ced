// Tap words of the Kalman engine, formed from the converted tap parts and held for the tap link.
module kalman_taps #(
    parameter TAPS = 4
) (
    input  wire                clk,
    input  wire                rst,

    // TAP PARTS
    input  wire                part_write,
    input  wire [2:0]          part_select,
    input  wire [11:0]         part_fixed,
    input  wire [11:0]         part_fixed_negated,
    input  wire                send,
    input  wire [5:0]          send_context,

    // TAP LINK
    output reg                 tap_valid,
    output reg  [5:0]          tap_context,
    output reg  [24*TAPS-1:0]  tap_direct,
    output reg  [24*TAPS-1:0]  tap_conj,
    input  wire                tap_taken
);

    localparam CENTER = (TAPS - 1) / 2;

    localparam [2:0] PART_HG = 3'd1;
    localparam [2:0] PART_GR = 3'd2;
    localparam [2:0] PART_PH = 3'd3;
    localparam [2:0] PART_TQ = 3'd4;

    // PARTS
    reg [11:0] half_gain_complement;   // hg
    reg [11:0] half_gain;              // gr
    reg [11:0] half_phase;             // ph
    reg [11:0] quarter_skew;           // tq
    reg [11:0] quarter_skew_negated;   // -tq

    always @(posedge clk) begin
        if (part_write) begin
            case (part_select)
                PART_HG: half_gain_complement <= part_fixed;
                PART_GR: half_gain <= part_fixed;
                PART_PH: half_phase <= part_fixed;
                PART_TQ: begin
                    quarter_skew         <= part_fixed;
                    quarter_skew_negated <= part_fixed_negated;
                end
                default: ;
            endcase
        end
    end

    // WORDS
    reg [24*TAPS-1:0] direct;
    reg [24*TAPS-1:0] conjugate;

    always @(*) begin
        direct    = {(24 * TAPS){1'b0}};
        conjugate = {(24 * TAPS){1'b0}};
        direct[24 * CENTER +: 24]          = {half_phase, half_gain_complement};
        direct[24 * (CENTER - 1) +: 24]    = {12'd0, quarter_skew_negated};
        direct[24 * (CENTER + 1) +: 24]    = {12'd0, quarter_skew};
        conjugate[24 * CENTER +: 24]       = {half_phase, half_gain};
        conjugate[24 * (CENTER - 1) +: 24] = {12'd0, quarter_skew};
        conjugate[24 * (CENTER + 1) +: 24] = {12'd0, quarter_skew_negated};
    end

    // HOLDING REGISTER
    // A new word replaces one the link has not taken. The link takes the word on the edge where tap_taken
    // is high, so a word sent on that same edge stays valid.
    always @(posedge clk) begin
        if (send) begin
            tap_context <= send_context;
            tap_direct  <= direct;
            tap_conj    <= conjugate;
        end
    end

    always @(posedge clk) begin
        if (rst)
            tap_valid <= 1'b0;
        else if (send)
            tap_valid <= 1'b1;
        else if (tap_taken)
            tap_valid <= 1'b0;
    end

endmodule
