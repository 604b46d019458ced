// Capture read side on clk_kal: takes a granted bank and serves the engine's reads.
module capture_read (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,

    // Bank clock switches
    input  wire [1:0]   grant,          // from clk_obs
    input  wire [5:0]   tag0,           // held on clk_obs while granted
    input  wire [5:0]   tag1,
    input  wire [1:0]   open,           // own gates
    output wire [1:0]   enable,

    // Engine port
    input  wire         rd_accept,      // engine enabled
    output wire         rd_ready,
    output wire [5:0]   rd_context,
    input  wire         rd_en,
    input  wire [7:0]   rd_addr,
    output reg  [63:0]  rd_data,
    input  wire         rd_release,

    // SRAM read port, one chip enable per SRAM {bank, half}
    output wire [3:0]   read_ce,
    output wire [6:0]   read_addr,
    input  wire [255:0] read_data       // {bank 1 half 1, bank 1 half 0, bank 0 half 1, bank 0 half 0}
);

    wire [1:0] grant_seen;
    reg        hold;
    reg        hold_bank;
    reg  [1:0] used;          // released, waiting for the grant to drop
    reg        read_last;
    reg  [1:0] read_sram;

    sync_bit u_grant0_sync (
        .clk (clk),
        .d   (grant[0]),
        .q   (grant_seen[0])
    );

    sync_bit u_grant1_sync (
        .clk (clk),
        .d   (grant[1]),
        .q   (grant_seen[1])
    );

    // BANK HOLD
    // The gate opens only on a grant, and only while the engine is enabled, so a stopped engine
    // holds no bank. A reset drops the hold, which closes the gate and gives the bank back to the
    // write side.
    wire [1:0] offer = grant_seen & ~used;
    wire       take  = ~hold & rd_accept & (offer[0] | offer[1]);

    always @(posedge clk) begin
        if (rst) begin
            hold      <= 1'b0;
            hold_bank <= 1'b0;
            used      <= 2'b00;
        end else begin
            if (take) begin
                hold      <= 1'b1;
                hold_bank <= ~offer[0];
            end else if (rd_release & hold) begin
                hold <= 1'b0;
            end

            used[0] <= grant_seen[0] & (used[0] | (rd_release & hold & ~hold_bank));
            used[1] <= grant_seen[1] & (used[1] | (rd_release & hold &  hold_bank));
        end
    end

    assign enable[0] = hold & ~hold_bank;
    assign enable[1] = hold &  hold_bank;

    assign rd_ready   = hold & open[hold_bank];
    assign rd_context = hold_bank ? tag1 : tag0;

    // READ PORT
    wire read = rd_en & rd_ready & ~test_mode;

    assign read_addr  = rd_addr[6:0];
    assign read_ce[0] = read & ~hold_bank & ~rd_addr[7];
    assign read_ce[1] = read & ~hold_bank &  rd_addr[7];
    assign read_ce[2] = read &  hold_bank & ~rd_addr[7];
    assign read_ce[3] = read &  hold_bank &  rd_addr[7];

    // Data comes from the SRAM one edge after rd_en and is registered at the next one.
    always @(posedge clk) begin
        if (rst)
            read_last <= 1'b0;
        else
            read_last <= read;
    end

    always @(posedge clk) begin
        read_sram <= {hold_bank, rd_addr[7]};
    end

    always @(posedge clk) begin
        if (read_last)
            rd_data <= read_data[64 * read_sram +: 64];
    end

endmodule
