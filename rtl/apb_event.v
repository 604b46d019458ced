// Event pulse carried from a fast domain to pclk by a toggle.
module apb_event (
    input  wire clk,
    input  wire rst,
    input  wire pulse,
    input  wire pclk,
    input  wire domain_reset_seen,
    output wire event_seen
);

    reg  toggle;
    wire toggle_seen;
    reg  toggle_late;
    reg  toggle_last;

    // DOMAIN SIDE
    always @(posedge clk) begin
        if (rst)
            toggle <= 1'b0;
        else if (pulse)
            toggle <= ~toggle;
    end

    // PCLK SIDE
    sync_bit u_toggle_sync (
        .clk (pclk),
        .d   (toggle),
        .q   (toggle_seen)
    );

    // One stage more than the reset synchronizer, so the toggle cleared by a domain reset always
    // arrives while domain_reset_seen masks it. These flops fill from the synchronizer and need no reset.
    always @(posedge pclk) begin
        toggle_late <= toggle_seen;
        toggle_last <= toggle_late;
    end

    assign event_seen = (toggle_late ^ toggle_last) & ~domain_reset_seen;

endmodule
