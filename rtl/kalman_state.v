// State SRAMs of the Kalman engine with state load, store, context initialization and state readback.
module kalman_state (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,

    // UPDATE ACCESS
    input  wire [5:0]   bank_context,
    input  wire         load,
    input  wire [1:0]   load_word,
    output reg          load_write,
    output reg  [1:0]   load_write_word,
    output wire [63:0]  load_a,
    output wire [63:0]  load_b,
    input  wire         store,
    input  wire [287:0] state,

    // COMMANDS
    input  wire         allow,
    input  wire         init_request,
    input  wire [5:0]   init_context,
    input  wire         init_all,
    input  wire [31:0]  p_init,
    input  wire         read_request,
    input  wire [5:0]   read_context,
    output wire         init_busy,
    output wire         read_busy,
    output wire         command_waiting,
    output reg  [287:0] state_read
);

    wire [63:0] rdata_a;
    wire [63:0] rdata_b;

    // COMMAND REQUESTS
    reg       init_pending;
    reg [5:0] init_pending_context;
    reg       init_pending_all;
    reg       read_pending;
    reg [5:0] read_pending_context;
    reg       init_older;
    reg       reading;
    reg [1:0] read_word;
    reg [5:0] read_active_context;
    reg       read_capture;
    reg [1:0] read_capture_word;

    reg       writing;
    reg [1:0] write_word_q;
    reg [5:0] write_context_q;
    reg       write_init_q;
    reg       write_all_q;

    wire idle       = allow & ~writing & ~reading & ~read_capture;
    wire init_start = idle & init_pending & (~read_pending | init_older);
    wire read_start = idle & read_pending & ~(init_pending & init_older);

    assign init_busy       = init_pending | (writing & write_init_q);
    assign read_busy       = read_pending | reading | read_capture;
    assign command_waiting = init_pending | read_pending | writing | reading | read_capture;

    always @(posedge clk) begin
        if (rst) begin
            init_pending <= 1'b0;
            read_pending <= 1'b0;
            init_older   <= 1'b0;
        end else begin
            if (init_start)
                init_pending <= 1'b0;
            else if (init_request & ~init_busy) begin
                init_pending         <= 1'b1;
                init_pending_context <= init_context;
                init_pending_all     <= init_all;
                if (~read_pending)
                    init_older <= 1'b1;
            end

            if (read_start)
                read_pending <= 1'b0;
            else if (read_request & ~read_busy) begin
                read_pending         <= 1'b1;
                read_pending_context <= read_context;
                if (~init_pending)
                    init_older <= 1'b0;
            end
        end
    end

    // WRITER
    // A context write that has started finishes all three words even while rst is high, so the SRAMs never
    // hold a mixed state. Only the continuation to the next context of an init stops at rst.
    wire       write_now     = writing | store | init_start;
    wire [1:0] write_word    = writing ? write_word_q : 2'd0;
    wire       write_init    = writing ? write_init_q : init_start;
    wire [5:0] write_context = writing ? write_context_q
                             : store   ? bank_context
                             : (init_pending_all ? 6'd0 : init_pending_context);

    // The writer takes rst only after three cycles of it, when any started write has ended, so that its flops
    // leave an unknown power-up state within the reset's minimum length.
    reg [2:0] reset_history;
    wire      writer_reset = rst & (&reset_history);

    always @(posedge clk)
        reset_history <= {reset_history[1:0], rst};

    always @(posedge clk) begin
        if (writer_reset) begin
            writing      <= 1'b0;
            write_word_q <= 2'd0;
            write_init_q <= 1'b0;
        end else if (writing) begin
            if (write_word_q == 2'd2) begin
                if (write_init_q & write_all_q & (write_context_q != 6'd63) & ~rst) begin
                    write_word_q    <= 2'd0;
                    write_context_q <= write_context_q + 6'd1;
                end else begin
                    writing <= 1'b0;
                end
            end else begin
                write_word_q <= write_word_q + 2'd1;
            end
        end else if (store | init_start) begin
            writing         <= 1'b1;
            write_word_q    <= 2'd1;
            write_context_q <= write_context;
            write_init_q    <= init_start;
            write_all_q     <= init_pending_all;
        end else begin
            writing <= 1'b0;
        end
    end

    reg [63:0] write_a;
    reg [63:0] write_b;

    always @(*) begin
        case ({write_init, write_word})
            3'b000:  begin write_a = state[63:0];                    write_b = state[127:64]; end
            3'b001:  begin write_a = state[191:128];                 write_b = state[255:192]; end
            3'b010:  begin write_a = {32'd0, state[287:256]};        write_b = 64'd0; end
            3'b100:  begin write_a = 64'd0;                          write_b = {p_init, 32'd0}; end
            3'b101:  begin write_a = 64'd0;                          write_b = {32'd0, p_init}; end
            3'b110:  begin write_a = {32'd0, p_init};                write_b = 64'd0; end
            default: begin write_a = 64'd0;                          write_b = 64'd0; end
        endcase
    end

    // READBACK
    always @(posedge clk) begin
        if (rst) begin
            reading      <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            if (read_start) begin
                reading             <= 1'b1;
                read_word           <= 2'd0;
                read_active_context <= read_pending_context;
            end else if (reading) begin
                read_word <= read_word + 2'd1;
                if (read_word == 2'd2)
                    reading <= 1'b0;
            end
            read_capture      <= reading;
            read_capture_word <= read_word;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state_read <= 288'd0;
        end else if (read_capture) begin
            case (read_capture_word)
                2'd0:    state_read[127:0]   <= {rdata_b, rdata_a};
                2'd1:    state_read[255:128] <= {rdata_b, rdata_a};
                default: state_read[287:256] <= rdata_a[31:0];
            endcase
        end
    end

    // UPDATE LOAD
    always @(posedge clk) begin
        if (rst)
            load_write <= 1'b0;
        else
            load_write <= load;
        load_write_word <= load_word;
    end

    assign load_a = rdata_a;
    assign load_b = rdata_b;

    // SRAM PORT
    wire       access = write_now | load | reading;
    wire [7:0] address = write_now ? {write_context, write_word}
                       : load      ? {bank_context, load_word}
                       : {read_active_context, read_word};

    wire ce = access & ~test_mode;

    sram_256x64 u_state_a (
        .clk   (clk),
        .ce    (ce),
        .we    (write_now),
        .addr  (address),
        .wdata (write_a),
        .rdata (rdata_a)
    );

    sram_256x64 u_state_b (
        .clk   (clk),
        .ce    (ce),
        .we    (write_now),
        .addr  (address),
        .wdata (write_b),
        .rdata (rdata_b)
    );

endmodule
