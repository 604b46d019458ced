// Bank and update sequencing of the Kalman engine, with the microcode fetch and the capture reads.
module kalman_sequencer (
    input  wire         clk,
    input  wire         rst,

    // CAPTURE READ SIDE
    input  wire         enable,
    input  wire         cap_ready,
    input  wire [5:0]   cap_context,
    output reg          cap_rd_en,
    output reg  [7:0]   cap_rd_addr,
    input  wire [63:0]  cap_rd_data,
    output reg          cap_release,

    // MEASUREMENT FORMER
    output wire         former_clear,
    output wire         former_valid,
    output wire [35:0]  former_pair,
    output wire         former_convert,
    input  wire         former_converted,

    // DATAPATH
    output wire [5:0]   fetch_a_source,
    output wire [5:0]   fetch_b_source,
    output wire [5:0]   fetch_c_source,
    output wire         issue,
    output reg  [5:0]   a_source,
    output reg          a_negate,
    output reg          a_bypass,
    output reg  [5:0]   b_source,
    output reg          b_bypass,
    output reg  [5:0]   c_source,
    output reg          c_negate,
    output reg          c_bypass,
    output reg  [4:0]   destination,
    output reg          write,
    output reg          mirror,
    output reg          check,
    output reg          positive,
    output reg          capture,
    output reg          clamp,
    output reg  [2:0]   tap_part,
    output wire [83:0]  pairs,
    output wire         nonfinite_clear,
    input  wire         nonfinite,
    input  wire         nonfinite_now,

    // STATE SRAMS AND TAPS
    output reg  [5:0]   bank_context,
    output wire         load,
    output wire [1:0]   load_word,
    output wire         store,
    input  wire         command_waiting,
    output wire         command_allow,
    output wire         tap_send,

    // EVENTS
    output reg          bank_active,
    output wire         gate_enable,
    output wire         update_stored,
    output wire         update_dropped,
    output reg          bank_dropped,
    output wire         length_valid,
    output wire [7:0]   length,
    output reg          bank_finished,
    output wire         update_nonfinite
);

    localparam [1:0] ROUTINE_GAIN   = 2'd0;
    localparam [1:0] ROUTINE_UPDATE = 2'd1;
    localparam [1:0] ROUTINE_TAIL   = 2'd2;

    localparam [3:0] IDLE        = 4'd0;
    localparam [3:0] START       = 4'd1;
    localparam [3:0] READ        = 4'd2;
    localparam [3:0] DRAIN       = 4'd3;
    localparam [3:0] CONVERT     = 4'd4;
    localparam [3:0] GAIN        = 4'd5;
    localparam [3:0] GAIN_CHECK  = 4'd6;
    localparam [3:0] BETWEEN     = 4'd7;
    localparam [3:0] UPDATE      = 4'd8;
    localparam [3:0] TAIL        = 4'd9;
    localparam [3:0] RELEASE     = 4'd10;

    localparam [7:0] LAST_UPDATE = 8'd254;

    reg [3:0] phase;
    reg [7:0] count;          // pair address, drain cycles, update number
    reg       routine_start;
    reg [1:0] routine;
    reg       taps_pending;

    // MICROCODE FETCH
    // The word for issue cycle t is read at t - 2 and its operand sources are decoded at t - 1.
    reg  [6:0] step;
    reg        fetching;
    wire       rom_issue;
    wire [5:0] rom_a_source;
    wire       rom_a_negate;
    wire       rom_a_bypass;
    wire [5:0] rom_b_source;
    wire       rom_b_bypass;
    wire [5:0] rom_c_source;
    wire       rom_c_negate;
    wire       rom_c_bypass;
    wire [4:0] rom_destination;
    wire       rom_write;
    wire       rom_mirror;
    wire       rom_check;
    wire       rom_positive;
    wire       rom_capture;
    wire       rom_clamp;
    wire [2:0] rom_tap_part;
    wire       rom_load;
    wire [1:0] rom_load_word;
    wire       rom_store;
    wire       rom_pair_read;
    wire       rom_tap_send;
    wire       rom_last;

    kalman_program u_program (
        .routine     (routine),
        .step        (step),
        .issue       (rom_issue),
        .a_source    (rom_a_source),
        .a_negate    (rom_a_negate),
        .a_bypass    (rom_a_bypass),
        .b_source    (rom_b_source),
        .b_bypass    (rom_b_bypass),
        .c_source    (rom_c_source),
        .c_negate    (rom_c_negate),
        .c_bypass    (rom_c_bypass),
        .destination (rom_destination),
        .write       (rom_write),
        .mirror      (rom_mirror),
        .check       (rom_check),
        .positive    (rom_positive),
        .capture     (rom_capture),
        .clamp       (rom_clamp),
        .tap_part    (rom_tap_part),
        .load        (rom_load),
        .load_word   (rom_load_word),
        .store       (rom_store),
        .pair_read   (rom_pair_read),
        .tap_send    (rom_tap_send),
        .last        (rom_last)
    );

    // fetched word
    reg        fetch_valid;
    reg [5:0]  fetch_a;
    reg [5:0]  fetch_b;
    reg [5:0]  fetch_c;
    reg        fetch_issue;
    reg        fetch_a_negate;
    reg        fetch_a_bypass;
    reg        fetch_b_bypass;
    reg        fetch_c_negate;
    reg        fetch_c_bypass;
    reg [4:0]  fetch_destination;
    reg        fetch_write;
    reg        fetch_mirror;
    reg        fetch_check;
    reg        fetch_positive;
    reg        fetch_capture;
    reg        fetch_clamp;
    reg [2:0]  fetch_tap_part;
    reg        fetch_load;
    reg [1:0]  fetch_load_word;
    reg        fetch_store;
    reg        fetch_pair_read;
    reg        fetch_tap_send;
    reg        fetch_last;

    // issued word
    reg        issue_valid;
    reg        issue_op;
    reg        issue_load;
    reg [1:0]  issue_load_word;
    reg        issue_store;
    reg        issue_pair_read;
    reg        issue_tap_send;
    reg        issue_last;

    always @(posedge clk) begin
        if (rst) begin
            fetching    <= 1'b0;
            fetch_valid <= 1'b0;
            issue_valid <= 1'b0;
        end else begin
            if (routine_start) begin
                fetching <= 1'b1;
                step     <= 7'd0;
            end else if (fetching) begin
                step <= step + 7'd1;
                if (rom_last)
                    fetching <= 1'b0;
            end
            fetch_valid <= fetching & ~routine_start;
            issue_valid <= fetch_valid;
        end
    end

    always @(posedge clk) begin
        fetch_a           <= rom_a_source;
        fetch_b           <= rom_b_source;
        fetch_c           <= rom_c_source;
        fetch_issue       <= rom_issue;
        fetch_a_negate    <= rom_a_negate;
        fetch_a_bypass    <= rom_a_bypass;
        fetch_b_bypass    <= rom_b_bypass;
        fetch_c_negate    <= rom_c_negate;
        fetch_c_bypass    <= rom_c_bypass;
        fetch_destination <= rom_destination;
        fetch_write       <= rom_write;
        fetch_mirror      <= rom_mirror;
        fetch_check       <= rom_check;
        fetch_positive    <= rom_positive;
        fetch_capture     <= rom_capture;
        fetch_clamp       <= rom_clamp;
        fetch_tap_part    <= rom_tap_part;
        fetch_load        <= rom_load;
        fetch_load_word   <= rom_load_word;
        fetch_store       <= rom_store;
        fetch_pair_read   <= rom_pair_read;
        fetch_tap_send    <= rom_tap_send;
        fetch_last        <= rom_last;

        a_source          <= fetch_a;
        b_source          <= fetch_b;
        c_source          <= fetch_c;
        issue_op          <= fetch_issue;
        a_negate          <= fetch_a_negate;
        a_bypass          <= fetch_a_bypass;
        b_bypass          <= fetch_b_bypass;
        c_negate          <= fetch_c_negate;
        c_bypass          <= fetch_c_bypass;
        destination       <= fetch_destination;
        write             <= fetch_write;
        mirror            <= fetch_mirror;
        check             <= fetch_check;
        positive          <= fetch_positive;
        capture           <= fetch_capture;
        clamp             <= fetch_clamp;
        tap_part          <= fetch_tap_part;
        issue_load        <= fetch_load;
        issue_load_word   <= fetch_load_word;
        issue_store       <= fetch_store;
        issue_pair_read   <= fetch_pair_read;
        issue_tap_send    <= fetch_tap_send;
        issue_last        <= fetch_last;
    end

    assign fetch_a_source = fetch_a;
    assign fetch_b_source = fetch_b;
    assign fetch_c_source = fetch_c;
    assign issue          = issue_valid & issue_op;
    assign load           = issue_valid & issue_load;
    assign load_word      = issue_load_word;

    wire routine_done  = issue_valid & issue_last;
    wire store_cycle   = issue_valid & issue_store;
    wire tap_cycle     = issue_valid & issue_tap_send;
    wire prefetch      = issue_valid & issue_pair_read & (count < LAST_UPDATE);

    // STORE DECISION
    // The last result of an update is checked in the cycle of the store, so the decision uses the
    // flag together with that check.
    assign store           = store_cycle & ~nonfinite_now;
    assign update_stored   = store;
    assign update_dropped  = store_cycle & nonfinite_now;
    assign tap_send        = tap_cycle & taps_pending;
    assign nonfinite_clear = routine_start;

    // UPDATE LENGTH
    reg [8:0] length_count;

    always @(posedge clk) begin
        if (load & (load_word == 2'd0))
            length_count <= 9'd1;
        else if (length_count != 9'h1FF)
            length_count <= length_count + 9'd1;
    end

    wire [9:0] length_total = {1'b0, length_count} + 10'd3;

    assign length_valid = store_cycle;
    assign length       = (length_total > 10'd255) ? 8'd255 : length_total[7:0];

    // CAPTURE READS
    // Read data returns two cycles after the read, tagged for the former and the first three pair slots,
    // or for the prefetch slot.
    reg [1:0] read_former;
    reg [1:0] read_prefetch;
    reg [7:0] read_address [1:2];

    always @(posedge clk) begin
        if (rst) begin
            cap_rd_en     <= 1'b0;
            read_former   <= 2'd0;
            read_prefetch <= 2'd0;
        end else begin
            cap_rd_en     <= (phase == READ) | prefetch;
            read_former   <= {read_former[0], phase == READ};
            read_prefetch <= {read_prefetch[0], prefetch};
        end
        cap_rd_addr     <= (phase == READ) ? count : count + 8'd2;
        read_address[1] <= cap_rd_addr;
        read_address[2] <= read_address[1];
    end

    // The read leaves from a register, so data for a read requested at cycle t returns at t + 3.
    reg former_arrival;
    reg prefetch_arrival;

    always @(posedge clk) begin
        if (rst) begin
            former_arrival   <= 1'b0;
            prefetch_arrival <= 1'b0;
        end else begin
            former_arrival   <= read_former[1];
            prefetch_arrival <= read_prefetch[1];
        end
    end

    assign former_valid = former_arrival;
    assign former_pair  = {cap_rd_data[47:24], cap_rd_data[11:0]};

    // PAIR SLOTS
    // Slots hold {ref_q, ref_i, obs_q} of pairs n-1, n, n+1 for update n, and n+2 as it is prefetched.
    reg [23:0] slot_previous;    // no obs_q
    reg [35:0] slot_current;
    reg [35:0] slot_next;
    reg [35:0] slot_following;
    wire [7:0] arrival_address = read_address[2];

    always @(posedge clk) begin
        if (former_arrival & (arrival_address == 8'd0))
            slot_previous <= cap_rd_data[47:24];
        else if (routine_done & (routine == ROUTINE_UPDATE))
            slot_previous <= slot_current[35:12];

        if (former_arrival & (arrival_address == 8'd1))
            slot_current <= cap_rd_data[47:12];
        else if (routine_done & (routine == ROUTINE_UPDATE))
            slot_current <= slot_next;

        if (former_arrival & (arrival_address == 8'd2))
            slot_next <= cap_rd_data[47:12];
        else if (routine_done & (routine == ROUTINE_UPDATE))
            slot_next <= slot_following;

        if (prefetch_arrival)
            slot_following <= cap_rd_data[47:12];
    end

    assign pairs = {slot_current[11:0], slot_next[35:24], slot_next[23:12], slot_current[35:24],
                    slot_current[23:12], slot_previous[23:12], slot_previous[11:0]};

    // BANK SEQUENCE
    assign former_clear   = (phase == START);
    assign former_convert = (phase == DRAIN) & (count == 8'd0);
    assign command_allow  = (phase == IDLE) | (phase == BETWEEN);
    assign gate_enable    = bank_active | rst;

    always @(posedge clk) begin
        routine_start <= 1'b0;
        cap_release   <= 1'b0;
        bank_dropped  <= 1'b0;
        bank_finished <= 1'b0;

        if (rst) begin
            phase        <= IDLE;
            bank_active  <= 1'b0;
            taps_pending <= 1'b0;
        end else begin
            if (store_cycle)
                taps_pending <= ~nonfinite_now;
            else if (tap_send)
                taps_pending <= 1'b0;

            case (phase)
                IDLE: begin
                    // The read side still shows ready in the cycle of the release, so that cycle
                    // must not take the returned bank a second time.
                    if (enable & cap_ready & ~cap_release & ~command_waiting) begin
                        phase        <= START;
                        bank_active  <= 1'b1;
                        bank_context <= cap_context;
                    end
                end

                START: begin
                    phase <= READ;
                    count <= 8'd0;
                end

                READ: begin
                    count <= count + 8'd1;
                    if (count == 8'd255) begin
                        phase <= DRAIN;
                        count <= 8'd8;
                    end
                end

                DRAIN: begin
                    if (count == 8'd0)
                        phase <= CONVERT;
                    else
                        count <= count - 8'd1;
                end

                CONVERT: begin
                    if (former_converted) begin
                        phase         <= GAIN;
                        routine       <= ROUTINE_GAIN;
                        routine_start <= 1'b1;
                    end
                end

                GAIN: begin
                    if (routine_done)
                        phase <= GAIN_CHECK;
                end

                GAIN_CHECK: begin
                    count <= 8'd1;
                    if (nonfinite) begin
                        phase        <= RELEASE;
                        bank_dropped <= 1'b1;
                    end else begin
                        phase <= BETWEEN;
                    end
                end

                BETWEEN: begin
                    if (~command_waiting) begin
                        phase         <= UPDATE;
                        routine       <= ROUTINE_UPDATE;
                        routine_start <= 1'b1;
                    end
                end

                UPDATE: begin
                    if (routine_done) begin
                        count <= count + 8'd1;
                        if (count == LAST_UPDATE) begin
                            if (taps_pending) begin
                                phase         <= TAIL;
                                routine       <= ROUTINE_TAIL;
                                routine_start <= 1'b1;
                            end else begin
                                phase <= RELEASE;
                            end
                        end else begin
                            phase <= BETWEEN;
                        end
                    end
                end

                TAIL: begin
                    if (routine_done)
                        phase <= RELEASE;
                end

                RELEASE: begin
                    phase         <= IDLE;
                    bank_active   <= 1'b0;
                    cap_release   <= 1'b1;
                    bank_finished <= 1'b1;
                end

                default: phase <= IDLE;
            endcase
        end
    end

    assign update_nonfinite = update_dropped | bank_dropped;

endmodule
