// Behavioural model of the kit macro of the same name, with registered read data.
module fakeram7_128x64 (
    output reg  [63:0]  rd_out,
    input  wire [6:0]   addr_in,
    input  wire         we_in,
    input  wire [63:0]  wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [63:0] memory [0:127];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            else
                rd_out <= memory[addr_in];
        end
    end

endmodule
