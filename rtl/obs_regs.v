// Register bank of the clk_obs domain, offsets 0x100 to 0x1FF.
module obs_regs #(
    parameter TAPS = 4
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 reg_valid,
    input  wire                 reg_write,
    input  wire [7:0]           reg_addr,
    input  wire [31:0]          reg_wdata,
    output reg  [31:0]          reg_rdata,
    output reg  [1:0]           temp_bin,
    output wire                 temp_bin_write,
    output reg                  accept_engine_taps,
    output reg  [5:0]           upload_context,
    output reg                  upload_branch,
    output wire                 upload_write,
    output wire                 upload_read,
    output wire [24*TAPS-1:0]   upload_data,
    input  wire                 upload_busy,
    input  wire                 readback_valid,
    input  wire [24*TAPS-1:0]   readback_data,
    input  wire [5:0]           active_context,
    input  wire                 change_pending,
    input  wire                 tap_late,
    input  wire                 engine_word_written,
    output wire                 cap_trigger,
    output reg                  cap_continuous,
    input  wire                 cap_busy,
    input  wire [1:0]           cap_owner,
    input  wire                 cap_done,
    input  wire                 cap_discard
);

    localparam [7:0] OBS_CTRL           = 8'h00;
    localparam [7:0] TEMP_BIN           = 8'h04;
    localparam [7:0] CAPTURE_TRIGGER    = 8'h08;
    localparam [7:0] CAPTURE_STATUS     = 8'h0C;
    localparam [7:0] CAPTURE_COUNT      = 8'h10;
    localparam [7:0] DISCARD_COUNT      = 8'h14;
    localparam [7:0] TAP_STATUS         = 8'h18;
    localparam [7:0] TAP_SELECT         = 8'h1C;
    localparam [7:0] TAP_COMMAND        = 8'h20;
    localparam [7:0] TAP_COMMAND_STATUS = 8'h24;
    localparam [7:0] ENGINE_WORD_COUNT  = 8'h28;
    localparam [2:0] TAP_STAGE          = 3'b010;
    localparam [2:0] TAP_READBACK       = 3'b011;

    wire write = reg_valid & reg_write;

    function automatic hit(input [7:0] address);
        hit = write & (reg_addr == address);
    endfunction

    // CONTROL
    always @(posedge clk) begin
        if (rst) begin
            accept_engine_taps <= 1'b1;
            cap_continuous     <= 1'b0;
            temp_bin           <= 2'd0;
            upload_context     <= 6'd0;
            upload_branch      <= 1'b0;
        end else begin
            if (hit(OBS_CTRL)) begin
                accept_engine_taps <= reg_wdata[0];
                cap_continuous     <= reg_wdata[1];
            end

            if (hit(TEMP_BIN))
                temp_bin <= reg_wdata[1:0];

            if (hit(TAP_SELECT)) begin
                upload_context <= reg_wdata[5:0];
                upload_branch  <= reg_wdata[8];
            end
        end
    end

    assign temp_bin_write = hit(TEMP_BIN);
    assign cap_trigger    = hit(CAPTURE_TRIGGER) & reg_wdata[0];

    // A command while the previous one is still running is ignored
    wire command = hit(TAP_COMMAND) & ~upload_busy;

    assign upload_write = command & reg_wdata[0];
    assign upload_read  = command & reg_wdata[1];

    // COUNTERS
    reg [15:0] capture_count;
    reg [15:0] discard_count;
    reg [15:0] engine_word_count;

    always @(posedge clk) begin
        if (rst) begin
            capture_count     <= 16'd0;
            discard_count     <= 16'd0;
            engine_word_count <= 16'd0;
        end else begin
            if (hit(CAPTURE_COUNT))
                capture_count <= {15'd0, cap_done};
            else
                capture_count <= capture_count + {15'd0, cap_done};

            if (hit(DISCARD_COUNT))
                discard_count <= {15'd0, cap_discard};
            else
                discard_count <= discard_count + {15'd0, cap_discard};

            if (hit(ENGINE_WORD_COUNT))
                engine_word_count <= {15'd0, engine_word_written};
            else
                engine_word_count <= engine_word_count + {15'd0, engine_word_written};
        end
    end

    // TAP_LATE STICKY BIT
    reg late_sticky;

    always @(posedge clk) begin
        if (rst)
            late_sticky <= 1'b0;
        else if (tap_late)
            late_sticky <= 1'b1;
        else if (hit(TAP_STATUS) & reg_wdata[16])
            late_sticky <= 1'b0;
    end

    // TAP STAGE AND READBACK
    reg  [23:0] stage         [0:TAPS-1];
    reg  [23:0] readback      [0:TAPS-1];
    wire [23:0] stage_view    [0:7];
    wire [23:0] readback_view [0:7];

    genvar tap;
    generate
        for (tap = TAPS; tap < 8; tap = tap + 1) begin : g_absent
            assign stage_view[tap]    = 24'd0;
            assign readback_view[tap] = 24'd0;
        end

        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
            always @(posedge clk) begin
                if (rst)
                    stage[tap] <= 24'd0;
                else if (hit({TAP_STAGE, tap[2:0], 2'b00}))
                    stage[tap] <= reg_wdata[23:0];
            end

            always @(posedge clk) begin
                if (rst)
                    readback[tap] <= 24'd0;
                else if (readback_valid)
                    readback[tap] <= readback_data[24*tap+23:24*tap];
            end

            assign upload_data[24*tap+23:24*tap] = stage[tap];
            assign stage_view[tap]               = stage[tap];
            assign readback_view[tap]            = readback[tap];
        end
    endgenerate

    // READ DATA, ONE CYCLE AFTER THE ACCESS
    wire [2:0] tap_index = reg_addr[4:2];
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (reg_addr)
            OBS_CTRL:           read_value = {30'd0, cap_continuous, accept_engine_taps};
            TEMP_BIN:           read_value = {30'd0, temp_bin};
            CAPTURE_STATUS:     read_value = {29'd0, cap_owner, cap_busy};
            CAPTURE_COUNT:      read_value = {16'd0, capture_count};
            DISCARD_COUNT:      read_value = {16'd0, discard_count};
            TAP_STATUS:         read_value = {15'd0, late_sticky, 7'd0, change_pending, 2'd0, active_context};
            TAP_SELECT:         read_value = {23'd0, upload_branch, 2'd0, upload_context};
            TAP_COMMAND_STATUS: read_value = {31'd0, upload_busy};
            ENGINE_WORD_COUNT:  read_value = {16'd0, engine_word_count};
            default: begin
                if (reg_addr[7:5] == TAP_STAGE)
                    read_value = {8'd0, stage_view[tap_index]};
                else if (reg_addr[7:5] == TAP_READBACK)
                    read_value = {8'd0, readback_view[tap_index]};
            end
        endcase
    end

    always @(posedge clk) begin
        if (reg_valid)
            reg_rdata <= read_value;
    end

endmodule
