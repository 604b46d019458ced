// Four-phase request and acknowledge crossing that carries one held word.
module handshake #(
    parameter WIDTH = 8
) (
    // SOURCE
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_ready,

    // DESTINATION
    input  wire             dst_clk,
    input  wire             dst_rst,
    output wire             dst_valid,
    output wire [WIDTH-1:0] dst_data,
    input  wire             dst_ack
);

    reg             request;
    reg [WIDTH-1:0] held_data;   // no reset
    reg             acknowledge;
    wire            acknowledge_seen;
    wire            request_seen;

    // SOURCE SIDE
    sync_bit u_acknowledge_sync (
        .clk (src_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    // The word loads only while both phases are low, so a source reset never changes a word the destination may still take.
    assign src_ready = src_valid & ~request & ~acknowledge_seen & ~src_rst;

    always @(posedge src_clk) begin
        if (src_ready)
            held_data <= src_data;
    end

    always @(posedge src_clk) begin
        if (src_rst)
            request <= 1'b0;
        else if (src_ready)
            request <= 1'b1;
        else if (acknowledge_seen)
            request <= 1'b0;
    end

    // DESTINATION SIDE
    sync_bit u_request_sync (
        .clk (dst_clk),
        .d   (request),
        .q   (request_seen)
    );

    assign dst_valid = request_seen & ~acknowledge & ~dst_rst;
    assign dst_data  = held_data;

    always @(posedge dst_clk) begin
        if (dst_rst)
            acknowledge <= 1'b0;
        else if (dst_ack & dst_valid)
            acknowledge <= 1'b1;
        else if (~request_seen)
            acknowledge <= 1'b0;
    end

endmodule
