// Register bank of the clk_kal domain, offsets 0x200 to 0x2FF.
module kalman_regs (
    input  wire         clk,
    input  wire         rst,

    // REGISTER ACCESS
    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,

    // SETTINGS AND COMMANDS
    output reg          enable,
    output reg  [31:0]  q,
    output reg  [31:0]  r,
    output reg  [31:0]  p_init,
    output reg  [31:0]  s_min,
    output wire         init_request,
    output wire         init_all,
    output wire         read_request,
    output wire [5:0]   command_context,

    // STATUS AND EVENTS
    input  wire         bank_active,
    input  wire         init_busy,
    input  wire         read_busy,
    input  wire         update_stored,
    input  wire         update_dropped,
    input  wire         bank_dropped,
    input  wire         length_valid,
    input  wire [7:0]   length,
    input  wire         bank_finished,
    input  wire [63:0]  gain,
    input  wire [287:0] state_read
);

    localparam [7:0] KAL_CTRL          = 8'h00;
    localparam [7:0] Q                 = 8'h04;
    localparam [7:0] R                 = 8'h08;
    localparam [7:0] P_INIT            = 8'h0C;
    localparam [7:0] S_MIN             = 8'h10;
    localparam [7:0] INIT_COMMAND      = 8'h14;
    localparam [7:0] KAL_STATUS        = 8'h18;
    localparam [7:0] UPDATE_MAX_CYCLES = 8'h1C;
    localparam [7:0] UPDATE_COUNT      = 8'h20;
    localparam [7:0] NONFINITE_COUNT   = 8'h24;
    localparam [7:0] BANK_COUNT        = 8'h28;
    localparam [7:0] GAIN_RE           = 8'h2C;
    localparam [7:0] GAIN_IM           = 8'h30;
    localparam [7:0] STATE_COMMAND     = 8'h34;
    localparam [7:0] STATE_READ        = 8'h40;

    localparam [31:0] UPDATES_PER_BANK = 32'd254;

    wire write_strobe = reg_valid & reg_write;

    function written;
        input [7:0] address;
        begin
            written = write_strobe & (reg_addr == address);
        end
    endfunction

    // SETTINGS
    always @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
            q      <= 32'd0;
            r      <= 32'd0;
            p_init <= 32'd0;
            s_min  <= 32'h3380_0000;
        end else begin
            if (written(KAL_CTRL))
                enable <= reg_wdata[0];
            if (written(Q))
                q <= reg_wdata;
            if (written(R))
                r <= reg_wdata;
            if (written(P_INIT))
                p_init <= reg_wdata;
            if (written(S_MIN))
                s_min <= reg_wdata;
        end
    end

    // COMMANDS
    assign init_request    = written(INIT_COMMAND);
    assign init_all        = reg_wdata[8];
    assign read_request    = written(STATE_COMMAND);
    assign command_context = reg_wdata[5:0];

    // COUNTERS
    reg [7:0]  update_max_cycles;
    reg [31:0] update_count;
    reg [31:0] nonfinite_count;
    reg [31:0] bank_count;
    reg [31:0] gain_re;
    reg [31:0] gain_im;

    always @(posedge clk) begin
        if (rst) begin
            update_max_cycles <= 8'd0;
            update_count      <= 32'd0;
            nonfinite_count   <= 32'd0;
            bank_count        <= 32'd0;
            gain_re           <= 32'd0;
            gain_im           <= 32'd0;
        end else begin
            if (written(UPDATE_MAX_CYCLES))
                update_max_cycles <= 8'd0;
            else if (length_valid & (length > update_max_cycles))
                update_max_cycles <= length;

            if (written(UPDATE_COUNT))
                update_count <= 32'd0;
            else if (update_stored)
                update_count <= update_count + 32'd1;

            if (written(NONFINITE_COUNT))
                nonfinite_count <= 32'd0;
            else if (bank_dropped)
                nonfinite_count <= nonfinite_count + UPDATES_PER_BANK;
            else if (update_dropped)
                nonfinite_count <= nonfinite_count + 32'd1;

            if (written(BANK_COUNT))
                bank_count <= 32'd0;
            else if (bank_finished)
                bank_count <= bank_count + 32'd1;

            if (bank_finished) begin
                gain_re <= gain[31:0];
                gain_im <= gain[63:32];
            end
        end
    end

    // READ DATA
    wire [511:0] state_padded = {224'd0, state_read};
    wire [3:0] state_index = reg_addr[5:2];   // 0x40 + 4i gives i

    always @(posedge clk) begin
        case (reg_addr)
            KAL_CTRL:          reg_rdata <= {31'd0, enable};
            Q:                 reg_rdata <= q;
            R:                 reg_rdata <= r;
            P_INIT:            reg_rdata <= p_init;
            S_MIN:             reg_rdata <= s_min;
            KAL_STATUS:        reg_rdata <= {29'd0, read_busy, init_busy, bank_active};
            UPDATE_MAX_CYCLES: reg_rdata <= {24'd0, update_max_cycles};
            UPDATE_COUNT:      reg_rdata <= update_count;
            NONFINITE_COUNT:   reg_rdata <= nonfinite_count;
            BANK_COUNT:        reg_rdata <= bank_count;
            GAIN_RE:           reg_rdata <= gain_re;
            GAIN_IM:           reg_rdata <= gain_im;
            default: begin
                if (reg_addr >= STATE_READ && reg_addr <= STATE_READ + 8'h20)
                    reg_rdata <= state_padded[32 * state_index +: 32];
                else
                    reg_rdata <= 32'd0;
            end
        endcase
    end

endmodule
