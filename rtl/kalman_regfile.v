// Register file of the Kalman engine, 32 words of 32 bits with three read ports.
module kalman_regfile (
    input  wire         clk,

    // FMA RESULT
    input  wire         result_write,
    input  wire [4:0]   result_index,
    input  wire         result_mirror,
    input  wire [31:0]  result,

    // STATE LOAD
    input  wire         load_write,
    input  wire [1:0]   load_word,
    input  wire [63:0]  load_a,
    input  wire [63:0]  load_b,

    // READ PORTS
    input  wire [4:0]   a_index,
    input  wire [4:0]   b_index,
    input  wire [4:0]   c_index,
    output wire [31:0]  a_data,
    output wire [31:0]  b_data,
    output wire [31:0]  c_data,
    output wire [287:0] state,
    output wire [63:0]  gain
);

    // Registers 0 to 8 hold th0, th1, th2, P00, P01, P02, P11, P12, P22 and are written by the state load.
    // A result to register 0, 1 or 2 with the mirror bit also goes to 28, 29 or 30 for the tap parts.
    wire [1023:0] flat;

    wire [1:0] mirror_index = result_index[1:0];

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : entry
            wire by_result = result_write & (result_index == index);
            wire by_mirror = result_write & result_mirror & (index >= 28) & (index <= 30)
                           & ({30'd0, mirror_index} == index - 28);
            wire by_load;
            wire [31:0] load_value;

            if (index < 9) begin : loaded
                assign by_load    = load_write & ({30'd0, load_word} == index / 4);
                assign load_value = ((index % 4) < 2) ? ((index % 2 == 1) ? load_a[63:32] : load_a[31:0])
                                                      : ((index % 2 == 1) ? load_b[63:32] : load_b[31:0]);
            end else begin : plain
                assign by_load    = 1'b0;
                assign load_value = 32'd0;
            end

            reg [31:0] value;

            always @(posedge clk) begin
                if (by_load)
                    value <= load_value;
                else if (by_result | by_mirror)
                    value <= result;
            end

            assign flat[32 * index +: 32] = value;
        end
    endgenerate

    assign a_data = flat[32 * a_index +: 32];
    assign b_data = flat[32 * b_index +: 32];
    assign c_data = flat[32 * c_index +: 32];
    assign state  = flat[287:0];
    assign gain   = flat[351:288];

endmodule
