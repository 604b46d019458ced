// Two-flop synchronizer for one level signal.
module sync_bit (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk) begin
        sync_stage1 <= d;
        sync_stage2 <= sync_stage1;
    end

    assign q = sync_stage2;

endmodule
