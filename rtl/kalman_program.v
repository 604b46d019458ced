// Microcode of the Kalman engine, one word per issue cycle, written by kalman_program.py.
module kalman_program (
    input  wire [1:0] routine,
    input  wire [6:0] step,
    output wire issue,
    output wire [5:0] a_source,
    output wire a_negate,
    output wire a_bypass,
    output wire [5:0] b_source,
    output wire b_bypass,
    output wire [5:0] c_source,
    output wire c_negate,
    output wire c_bypass,
    output wire [4:0] destination,
    output wire write,
    output wire mirror,
    output wire check,
    output wire positive,
    output wire capture,
    output wire clamp,
    output wire [2:0] tap_part,
    output wire load,
    output wire [1:0] load_word,
    output wire store,
    output wire pair_read,
    output wire tap_send,
    output wire last
);

    // routines: 0 gain estimate, 1 update, 2 taps of the last update of a bank
    reg [44:0] word;

    always @(*) begin
        case ({routine, step})
            // GAIN
            {2'd0, 7'd0}: word = 45'h1A4A500BA000;
            {2'd0, 7'd1}: word = 45'h1A4AD00BA000;
            {2'd0, 7'd2}: word = 45'h19CAD00BA000;
            {2'd0, 7'd3}: word = 45'h000000000000;
            {2'd0, 7'd4}: word = 45'h000000000000;
            {2'd0, 7'd5}: word = 45'h19CA05EBA800;
            {2'd0, 7'd6}: word = 45'h1A8A05EBA000;
            {2'd0, 7'd7}: word = 45'h1A4A85ECA000;
            {2'd0, 7'd8}: word = 45'h000000000000;
            {2'd0, 7'd9}: word = 45'h000000000000;
            {2'd0, 7'd10}: word = 45'h000000000000;
            {2'd0, 7'd11}: word = 45'h000000000000;
            {2'd0, 7'd12}: word = 45'h1D6CD18DA000;
            {2'd0, 7'd13}: word = 45'h000000000000;
            {2'd0, 7'd14}: word = 45'h000000000000;
            {2'd0, 7'd15}: word = 45'h000000000000;
            {2'd0, 7'd16}: word = 45'h000000000000;
            {2'd0, 7'd17}: word = 45'h1D03700DA000;
            {2'd0, 7'd18}: word = 45'h000000000000;
            {2'd0, 7'd19}: word = 45'h000000000000;
            {2'd0, 7'd20}: word = 45'h000000000000;
            {2'd0, 7'd21}: word = 45'h000000000000;
            {2'd0, 7'd22}: word = 45'h1DA3718DA000;
            {2'd0, 7'd23}: word = 45'h000000000000;
            {2'd0, 7'd24}: word = 45'h000000000000;
            {2'd0, 7'd25}: word = 45'h000000000000;
            {2'd0, 7'd26}: word = 45'h000000000000;
            {2'd0, 7'd27}: word = 45'h1343700BA000;
            {2'd0, 7'd28}: word = 45'h000000000000;
            {2'd0, 7'd29}: word = 45'h000000000000;
            {2'd0, 7'd30}: word = 45'h000000000000;
            {2'd0, 7'd31}: word = 45'h000000000000;
            {2'd0, 7'd32}: word = 45'h12C2F009A000;
            {2'd0, 7'd33}: word = 45'h1302D00AA000;
            {2'd0, 7'd34}: word = 45'h000000000000;
            {2'd0, 7'd35}: word = 45'h000000000000;
            {2'd0, 7'd36}: word = 45'h000000000000;
            {2'd0, 7'd37}: word = 45'h000000000000;
            {2'd0, 7'd38}: word = 45'h000000000000;
            {2'd0, 7'd39}: word = 45'h000000000001;
            // UPDATE
            {2'd1, 7'd0}: word = 45'h128B100BA004;
            {2'd1, 7'd1}: word = 45'h128B900BA000;
            {2'd1, 7'd2}: word = 45'h128BD00BA000;
            {2'd1, 7'd3}: word = 45'h128C100BA000;
            {2'd1, 7'd4}: word = 45'h128B500BA000;
            {2'd1, 7'd5}: word = 45'h124B45ACA040;
            {2'd1, 7'd6}: word = 45'h124BC5ACA050;
            {2'd1, 7'd7}: word = 45'h19488183A060;
            {2'd1, 7'd8}: word = 45'h124B85CDA000;
            {2'd1, 7'd9}: word = 45'h124C458EA000;
            {2'd1, 7'd10}: word = 45'h1863300EA000;
            {2'd1, 7'd11}: word = 45'h19488306A000;
            {2'd1, 7'd12}: word = 45'h1300F00EA000;
            {2'd1, 7'd13}: word = 45'h1301100EA000;
            {2'd1, 7'd14}: word = 45'h1301500EA000;
            {2'd1, 7'd15}: word = 45'h1388472EA000;
            {2'd1, 7'd16}: word = 45'h19488408A000;
            {2'd1, 7'd17}: word = 45'h1361072FA000;
            {2'd1, 7'd18}: word = 45'h1361872FA000;
            {2'd1, 7'd19}: word = 45'h1361C72FA000;
            {2'd1, 7'd20}: word = 45'h1C88864FA000;
            {2'd1, 7'd21}: word = 45'h128C500BA000;
            {2'd1, 7'd22}: word = 45'h138147ACA000;
            {2'd1, 7'd23}: word = 45'h1381C7ABA000;
            {2'd1, 7'd24}: word = 45'h138207AFA000;
            {2'd1, 7'd25}: word = 45'h132007B0A000;
            {2'd1, 7'd26}: word = 45'h124B05D0A000;
            {2'd1, 7'd27}: word = 45'h1303330DA000;
            {2'd1, 7'd28}: word = 45'h124C05CDA000;
            {2'd1, 7'd29}: word = 45'h1867110D0080;
            {2'd1, 7'd30}: word = 45'h1340482DA000;
            {2'd1, 7'd31}: word = 45'h1708500D0100;
            {2'd1, 7'd32}: word = 45'h1362C6ADA000;
            {2'd1, 7'd33}: word = 45'h1748500D0180;
            {2'd1, 7'd34}: word = 45'h1789100D0200;
            {2'd1, 7'd35}: word = 45'h13A086ADA000;
            {2'd1, 7'd36}: word = 45'h000000000000;
            {2'd1, 7'd37}: word = 45'h1383C6AEBC00;
            {2'd1, 7'd38}: word = 45'h000000000000;
            {2'd1, 7'd39}: word = 45'h000000000000;
            {2'd1, 7'd40}: word = 45'h000000000000;
            {2'd1, 7'd41}: word = 45'h000000000002;
            {2'd1, 7'd42}: word = 45'h000000000000;
            {2'd1, 7'd43}: word = 45'h000000000000;
            {2'd1, 7'd44}: word = 45'h1D6CD18EA000;
            {2'd1, 7'd45}: word = 45'h000000000000;
            {2'd1, 7'd46}: word = 45'h000000000000;
            {2'd1, 7'd47}: word = 45'h000000000000;
            {2'd1, 7'd48}: word = 45'h000000000000;
            {2'd1, 7'd49}: word = 45'h1D03B00EA000;
            {2'd1, 7'd50}: word = 45'h000000000000;
            {2'd1, 7'd51}: word = 45'h000000000000;
            {2'd1, 7'd52}: word = 45'h000000000000;
            {2'd1, 7'd53}: word = 45'h000000000000;
            {2'd1, 7'd54}: word = 45'h1DA3B18EA000;
            {2'd1, 7'd55}: word = 45'h000000000000;
            {2'd1, 7'd56}: word = 45'h000000000000;
            {2'd1, 7'd57}: word = 45'h000000000000;
            {2'd1, 7'd58}: word = 45'h000000000000;
            {2'd1, 7'd59}: word = 45'h1383B00EA000;
            {2'd1, 7'd60}: word = 45'h000000000000;
            {2'd1, 7'd61}: word = 45'h000000000000;
            {2'd1, 7'd62}: word = 45'h000000000000;
            {2'd1, 7'd63}: word = 45'h000000000000;
            {2'd1, 7'd64}: word = 45'h1303B00EA000;
            {2'd1, 7'd65}: word = 45'h12C39010A000;
            {2'd1, 7'd66}: word = 45'h13C3900DA000;
            {2'd1, 7'd67}: word = 45'h000000000000;
            {2'd1, 7'd68}: word = 45'h000000000000;
            {2'd1, 7'd69}: word = 45'h13934000E000;
            {2'd1, 7'd70}: word = 45'h14134081E000;
            {2'd1, 7'd71}: word = 45'h13534102E000;
            {2'd1, 7'd72}: word = 45'h13A30183B000;
            {2'd1, 7'd73}: word = 45'h13A2C204A000;
            {2'd1, 7'd74}: word = 45'h13A3C285A000;
            {2'd1, 7'd75}: word = 45'h1422C306B000;
            {2'd1, 7'd76}: word = 45'h1423C387A000;
            {2'd1, 7'd77}: word = 45'h1363C408B000;
            {2'd1, 7'd78}: word = 45'h000000000000;
            {2'd1, 7'd79}: word = 45'h000000000000;
            {2'd1, 7'd80}: word = 45'h000000000000;
            {2'd1, 7'd81}: word = 45'h000000000000;
            {2'd1, 7'd82}: word = 45'h000000000000;
            {2'd1, 7'd83}: word = 45'h000000000008;
            {2'd1, 7'd84}: word = 45'h000000000000;
            {2'd1, 7'd85}: word = 45'h000000000001;
            // TAIL
            {2'd2, 7'd0}: word = 45'h1867110B0080;
            {2'd2, 7'd1}: word = 45'h1708500B0100;
            {2'd2, 7'd2}: word = 45'h1748500B0180;
            {2'd2, 7'd3}: word = 45'h1789100B0200;
            {2'd2, 7'd4}: word = 45'h000000000000;
            {2'd2, 7'd5}: word = 45'h000000000000;
            {2'd2, 7'd6}: word = 45'h000000000000;
            {2'd2, 7'd7}: word = 45'h000000000000;
            {2'd2, 7'd8}: word = 45'h000000000000;
            {2'd2, 7'd9}: word = 45'h000000000000;
            {2'd2, 7'd10}: word = 45'h000000000003;
            default: word = 45'd0;
        endcase
    end

    assign issue = word[44];
    assign a_source = word[43:38];
    assign a_negate = word[37];
    assign a_bypass = word[36];
    assign b_source = word[35:30];
    assign b_bypass = word[29];
    assign c_source = word[28:23];
    assign c_negate = word[22];
    assign c_bypass = word[21];
    assign destination = word[20:16];
    assign write = word[15];
    assign mirror = word[14];
    assign check = word[13];
    assign positive = word[12];
    assign capture = word[11];
    assign clamp = word[10];
    assign tap_part = word[9:7];
    assign load = word[6];
    assign load_word = word[5:4];
    assign store = word[3];
    assign pair_read = word[2];
    assign tap_send = word[1];
    assign last = word[0];

endmodule
