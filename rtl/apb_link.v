// Four-phase register access from pclk into one fast domain, with read data returned on the acknowledge.
module apb_link (
    // PCLK SIDE
    input  wire        pclk,
    input  wire        prst,
    input  wire        start,
    input  wire [40:0] request,    // {write, addr[7:0], wdata[31:0]}
    output wire        idle,
    output wire        done,
    output wire [31:0] response,

    // DOMAIN SIDE
    input  wire        clk,
    input  wire        rst,
    output reg         reg_valid,
    output reg         reg_write,
    output reg  [7:0]  reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata
);

    reg        request_flag;
    reg [40:0] held_request;       // no reset
    reg        acknowledge;
    reg        issued;
    reg        returning;
    reg [31:0] held_response;      // no reset
    wire       acknowledge_seen;
    wire       request_seen;
    wire       new_request;

    // PCLK SIDE
    sync_bit u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    assign idle     = ~request_flag & ~acknowledge_seen;
    assign done     = request_flag & acknowledge_seen;
    assign response = held_response;

    always @(posedge pclk) begin
        if (start & idle)
            held_request <= request;
    end

    always @(posedge pclk) begin
        if (prst)
            request_flag <= 1'b0;
        else if (start & idle)
            request_flag <= 1'b1;
        else if (acknowledge_seen)
            request_flag <= 1'b0;
    end

    // DOMAIN SIDE
    sync_bit u_request_sync (
        .clk (clk),
        .d   (request_flag),
        .q   (request_seen)
    );

    assign new_request = request_seen & ~acknowledge & ~issued;

    always @(posedge clk) begin
        if (rst) begin
            issued      <= 1'b0;
            reg_valid   <= 1'b0;
            returning   <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            reg_valid <= new_request;
            returning <= reg_valid;

            if (new_request)
                issued <= 1'b1;
            else if (~request_seen)
                issued <= 1'b0;

            if (returning & request_seen)
                acknowledge <= 1'b1;
            else if (~request_seen)
                acknowledge <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (new_request) begin
            reg_write <= held_request[40];
            reg_addr  <= held_request[39:32];
            reg_wdata <= held_request[31:0];
        end
    end

    // The bank gives read data one cycle after reg_valid.
    always @(posedge clk) begin
        if (returning)
            held_response <= reg_rdata;
    end

endmodule
