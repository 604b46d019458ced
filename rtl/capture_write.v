// Capture write side on clk_obs, and the only arbiter of the two banks.
module capture_write (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_mode,

    input  wire [11:0] x_i,
    input  wire [11:0] x_q,
    input  wire        x_valid,
    input  wire        x_flag,
    input  wire [11:0] r_i,
    input  wire [11:0] r_q,
    input  wire        r_valid,
    input  wire [5:0]  active_context,

    input  wire        cap_trigger,
    input  wire        cap_continuous,
    output wire        cap_busy,
    output wire [1:0]  cap_owner,
    output reg         cap_done,
    output reg         cap_discard,

    // Bank clock switches
    input  wire [1:0]  open,            // own gates
    input  wire [1:0]  kal_open_seen,   // read-side gates
    output reg  [1:0]  enable,
    output reg  [1:0]  grant,
    output reg  [1:0]  select_kal,
    output reg  [5:0]  tag0,            // no reset
    output reg  [5:0]  tag1,            // no reset

    // SRAM write port, one chip enable per SRAM {bank, half}
    output wire [3:0]  write_ce,
    output reg  [6:0]  write_addr,      // no reset
    output reg  [63:0] write_data       // no reset
);

    reg       pending;
    reg       armed;
    reg       fill_bank;
    reg [7:0] count;
    reg [1:0] full;
    reg [1:0] taken;
    reg       older;
    reg       write_valid;
    reg       write_bank;
    reg       write_half;

    // BANK STATE
    wire [1:0] free;
    wire [1:0] waiting;
    wire [1:0] grant_now;
    wire [1:0] give_back;
    wire       request = pending | cap_continuous;
    wire       arm     = request & ~armed & (free[0] | free[1]);
    wire       arm_bank = ~free[0];

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            assign free[b]    = ~full[b] & ~grant[b] & ~select_kal[b] & ~kal_open_seen[b];
            assign waiting[b] = full[b] & ~grant[b];

            // One grant at a time is open to the read side, the older bank first, and only
            // after this side's gate has closed.
            assign grant_now[b] = waiting[b] & ~enable[b] & ~open[b]
                                & ~(grant[1-b] & ~taken[1-b])
                                & ~(waiting[1-b] & (older == 1-b));

            // The read side returns a bank by closing its gate.
            assign give_back[b] = grant[b] & taken[b] & ~kal_open_seen[b];
        end
    endgenerate

    assign cap_owner = kal_open_seen;
    assign cap_busy  = pending | armed;

    // CAPTURE
    // A capture starts with the first cycle of both valids, and a flag in that cycle discards it too.
    wire capturing  = armed & open[fill_bank];
    wire both_valid = x_valid & r_valid;
    wire pair_ok    = both_valid & ~x_flag;
    wire pair_write = capturing & pair_ok;
    wire last_pair  = pair_write & (count == 8'd255);
    wire started    = count != 8'd0;
    wire discard    = capturing & (started ? ~pair_ok : both_valid & x_flag);

    always @(posedge clk) begin
        if (rst) begin
            pending     <= 1'b0;
            armed       <= 1'b0;
            fill_bank   <= 1'b0;
            count       <= 8'd0;
            enable      <= 2'b00;
            full        <= 2'b00;
            grant       <= 2'b00;
            taken       <= 2'b00;
            older       <= 1'b0;
            cap_done    <= 1'b0;
            cap_discard <= 1'b0;
        end else begin
            cap_done    <= last_pair;
            cap_discard <= discard;

            if (cap_trigger)
                pending <= 1'b1;
            else if (last_pair)
                pending <= 1'b0;

            if (arm) begin
                armed             <= 1'b1;
                fill_bank         <= arm_bank;
                enable[arm_bank]  <= 1'b1;
            end else if (last_pair) begin
                armed             <= 1'b0;
                enable[fill_bank] <= 1'b0;
                full[fill_bank]   <= 1'b1;
                older             <= waiting[1 - fill_bank] ? ~fill_bank : fill_bank;
            end

            if (discard)
                count <= 8'd0;
            else if (pair_write)
                count <= count + 8'd1;

            grant <= (grant | grant_now) & ~give_back;
            taken <= (taken | (grant & kal_open_seen)) & ~give_back;
            if (give_back[0])
                full[0] <= 1'b0;
            if (give_back[1])
                full[1] <= 1'b0;
        end
    end

    // MUX SELECT
    // The select holds through this side's reset, because the read side may still open a bank
    // granted just before it. After the reset the bank comes back once its read gate is seen closed.
    always @(posedge clk) begin
        if (!rst)
            select_kal <= grant_now | (select_kal & (grant | kal_open_seen));
    end

    // TAGS
    always @(posedge clk) begin
        if (pair_write && count == 8'd0) begin
            if (fill_bank)
                tag1 <= active_context;
            else
                tag0 <= active_context;
        end
    end

    // WRITE PIPELINE
    always @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= pair_write;
    end

    always @(posedge clk) begin
        if (pair_write) begin
            write_bank <= fill_bank;
            write_half <= count[7];
            write_addr <= count[6:0];
            write_data <= {12'b0, active_context[3:0], r_q, r_i, x_q, x_i};
        end
    end

    assign write_ce[0] = write_valid & ~write_bank & ~write_half & ~test_mode;
    assign write_ce[1] = write_valid & ~write_bank &  write_half & ~test_mode;
    assign write_ce[2] = write_valid &  write_bank & ~write_half & ~test_mode;
    assign write_ce[3] = write_valid &  write_bank &  write_half & ~test_mode;

endmodule
