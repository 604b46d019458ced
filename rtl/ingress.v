// West input registers and gain announcement detection.
module ingress (
    input  wire        clk,
    input  wire        rst,
    input  wire [11:0] obs_i,
    input  wire [11:0] obs_q,
    input  wire        obs_valid,
    input  wire [3:0]  obs_gain,
    input  wire        obs_gain_change,
    input  wire [11:0] ref_i,
    input  wire [11:0] ref_q,
    input  wire        ref_valid,
    output reg  [11:0] x_i,
    output reg  [11:0] x_q,
    output reg         x_valid,
    output reg         x_flag,
    output reg  [11:0] r_i,
    output reg  [11:0] r_q,
    output reg         r_valid,
    output reg         announce,
    output reg  [3:0]  announce_gain
);

    // I1 SAMPLE REGISTERS
    always @(posedge clk) begin
        x_i <= obs_i;
        x_q <= obs_q;
        r_i <= ref_i;
        r_q <= ref_q;
    end

    always @(posedge clk) begin
        if (rst) begin
            x_valid <= 1'b0;
            x_flag  <= 1'b0;
            r_valid <= 1'b0;
        end else begin
            x_valid <= obs_valid;
            x_flag  <= obs_gain_change;
            r_valid <= ref_valid;
        end
    end

    // GAIN ANNOUNCEMENT
    // The gain register follows obs_gain through reset, so the value present
    // at release is the current gain and not an announcement.
    always @(posedge clk) begin
        announce_gain <= obs_gain;
    end

    always @(posedge clk) begin
        if (rst)
            announce <= 1'b0;
        else
            announce <= obs_gain != announce_gain;
    end

endmodule
