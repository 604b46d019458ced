// Reset synchronizer with asynchronous assertion and a retimed active-high output.
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst
);

    // Scan holds these two out of reset, so the retiming flops behind them are controlled from the chains.
    wire clear_n = rst_n | test_mode;

    reg hold_stage1;
    reg hold_stage2;
    reg retime_stage1;
    reg retime_stage2;

    // RELEASE SYNCHRONIZER
    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            hold_stage1 <= 1'b0;
            hold_stage2 <= 1'b0;
        end else begin
            hold_stage1 <= 1'b1;
            hold_stage2 <= hold_stage1;
        end
    end

    // ASSERTION RETIMING
    // Two plain flops put assertion on a clock edge too, so no synchronous reset sees an untimed edge.
    always @(posedge clk) begin
        retime_stage1 <= ~hold_stage2;
        retime_stage2 <= retime_stage1;
    end

    assign rst = retime_stage2;

endmodule
