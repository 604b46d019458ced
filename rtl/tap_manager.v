// Tap set manager with the two tap SRAMs, prefetch, swap control and write arbitration.
module tap_manager #(
    parameter TAPS = 4
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_mode,
    input  wire                 announce,
    input  wire [3:0]           announce_gain,
    input  wire                 x_flag,
    input  wire [1:0]           temp_bin,
    input  wire                 temp_bin_write,
    input  wire                 accept_engine_taps,
    input  wire [5:0]           upload_context,
    input  wire                 upload_branch,
    input  wire                 upload_write,
    input  wire                 upload_read,
    input  wire [24*TAPS-1:0]   upload_data,
    output wire                 upload_busy,
    output wire                 readback_valid,
    output wire [24*TAPS-1:0]   readback_data,
    input  wire                 eng_valid,
    input  wire [5:0]           eng_context,
    input  wire [24*TAPS-1:0]   eng_direct,
    input  wire [24*TAPS-1:0]   eng_conj,
    output wire                 eng_ack,
    output wire                 coef_load,
    output wire [24*TAPS-1:0]   coef_direct,
    output wire [24*TAPS-1:0]   coef_conj,
    output wire                 coef_swap,
    output reg  [5:0]           active_context,
    output reg                  change_pending,
    output wire                 tap_late,
    output wire                 engine_word_written
);

    localparam WORD = 24 * TAPS;

    reg       reload_request;
    reg       fetch_request;
    reg       upload_write_request;
    reg       upload_read_request;
    reg       engine_taken;
    reg [5:0] pending_context;
    reg [3:0] current_gain;

    // ACCESS SELECT
    // One access per cycle: an unflagged reload, then the prefetch, then
    // engine words, then uploads.
    reg  done_engine;

    wire read_first       = reload_request | fetch_request;
    wire engine_offered   = eng_valid & ~engine_taken & ~done_engine;
    wire pick_reload      = reload_request;
    wire pick_prefetch    = ~reload_request & fetch_request;
    wire pick_engine      = ~read_first & engine_offered;
    wire pick_upload      = ~read_first & ~engine_offered;
    wire pick_write       = pick_upload & upload_write_request;
    wire pick_read        = pick_upload & ~upload_write_request & upload_read_request;
    wire engine_store     = pick_engine & accept_engine_taps;
    wire [5:0] reload_context = {temp_bin, current_gain};

    reg [5:0] access_context;

    always @(*) begin
        if (pick_reload)
            access_context = reload_context;
        else if (pick_prefetch)
            access_context = pending_context;
        else if (pick_engine)
            access_context = eng_context;
        else
            access_context = upload_context;
    end

    // TAP SRAMS
    wire             direct_ce = ~test_mode & (pick_reload | pick_prefetch | engine_store | pick_write
                                               | (pick_read & ~upload_branch));
    wire             conj_ce   = ~test_mode & (pick_reload | pick_prefetch | engine_store | pick_write
                                               | (pick_read & upload_branch));
    wire             direct_we = engine_store | (pick_write & ~upload_branch);
    wire             conj_we   = engine_store | (pick_write & upload_branch);
    wire [WORD-1:0]  direct_wdata = pick_engine ? eng_direct : upload_data;
    wire [WORD-1:0]  conj_wdata   = pick_engine ? eng_conj : upload_data;
    wire [255:0]     direct_rdata;
    wire [255:0]     conj_rdata;

    sram_64x256 u_direct_sram (
        .clk   (clk),
        .ce    (direct_ce),
        .we    (direct_we),
        .addr  (access_context),
        .wdata ({{(256-WORD){1'b0}}, direct_wdata}),
        .rdata (direct_rdata)
    );

    sram_64x256 u_conj_sram (
        .clk   (clk),
        .ce    (conj_ce),
        .we    (conj_we),
        .addr  (access_context),
        .wdata ({{(256-WORD){1'b0}}, conj_wdata}),
        .rdata (conj_rdata)
    );

    wire [WORD-1:0] read_direct = direct_rdata[WORD-1:0];
    wire [WORD-1:0] read_conj   = conj_rdata[WORD-1:0];

    // ACCESS COMPLETION
    reg       done_reload;
    reg       done_prefetch;
    reg       done_engine_store;
    reg       done_write;
    reg       done_read;
    reg       done_branch;
    reg [5:0] done_context;

    always @(posedge clk) begin
        if (rst) begin
            done_reload       <= 1'b0;
            done_prefetch     <= 1'b0;
            done_engine       <= 1'b0;
            done_engine_store <= 1'b0;
            done_write        <= 1'b0;
            done_read         <= 1'b0;
        end else begin
            done_reload       <= pick_reload;
            done_prefetch     <= pick_prefetch;
            done_engine       <= pick_engine;
            done_engine_store <= engine_store;
            done_write        <= pick_write;
            done_read         <= pick_read;
        end
    end

    always @(posedge clk) begin
        done_branch  <= upload_branch;
        done_context <= access_context;
    end

    // PENDING CHANGE
    // An announcement is taken before a flag of the same cycle, so such a flag
    // is late. An announcement during a late swap waits for it, and then takes
    // the gain that ingress holds at that time.
    reg  ready;
    reg  late;
    reg  deferred;

    wire prefetch_fresh    = done_prefetch & ~fetch_request;
    wire late_apply        = prefetch_fresh & late;
    wire late_hold         = late & ~late_apply;
    wire [5:0] announced_context = {temp_bin, announce_gain};
    wire announce_now      = (announce | deferred) & ~late_hold;
    wire repeat_index      = change_pending & (announced_context == pending_context);
    wire announce_taken    = announce_now & ~repeat_index;
    wire flag_taken        = x_flag & (change_pending | announce_taken);
    wire ready_now         = ~announce_taken & (ready | prefetch_fresh);
    wire flag_swap         = flag_taken & ready_now;
    wire flag_late         = flag_taken & ~ready_now;

    always @(posedge clk) begin
        if (rst) begin
            change_pending <= 1'b0;
            ready          <= 1'b0;
            late           <= 1'b0;
            deferred       <= 1'b0;
            fetch_request  <= 1'b0;
        end else begin
            late     <= late_hold | flag_late;
            deferred <= (announce | deferred) & late_hold;

            if (prefetch_fresh & ~late)
                ready <= 1'b1;

            if (announce_taken) begin
                change_pending <= 1'b1;
                ready          <= 1'b0;
                fetch_request  <= 1'b1;
            end else if (pick_prefetch) begin
                fetch_request  <= 1'b0;
            end

            if (flag_taken) begin
                change_pending <= 1'b0;
                ready          <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (announce_taken)
            pending_context <= announced_context;
    end

    // SHADOW LOAD AND SWAP
    // A prefetch whose read restarted before it completed is stale and loads nothing.
    wire tap_written      = done_engine_store | done_write;
    wire write_to_pending = tap_written & change_pending & (done_context == pending_context);
    wire write_to_active  = tap_written & ~change_pending & ~late & (done_context == active_context);

    assign coef_load   = done_reload | prefetch_fresh | write_to_pending | write_to_active;
    assign coef_swap   = flag_swap | late_apply | done_reload | write_to_active;
    assign coef_direct = done_engine ? eng_direct
                       : (done_write & ~done_branch) ? upload_data
                       : read_direct;
    assign coef_conj   = done_engine ? eng_conj
                       : (done_write & done_branch) ? upload_data
                       : read_conj;
    assign tap_late    = flag_late;

    // ACTIVE CONTEXT
    always @(posedge clk) begin
        if (rst) begin
            active_context <= 6'd0;
            current_gain   <= announce_gain;
        end else if (flag_swap | late_apply) begin
            active_context <= pending_context;
            current_gain   <= pending_context[3:0];
        end else if (done_reload) begin
            active_context <= done_context;
            current_gain   <= done_context[3:0];
        end
    end

    // UNFLAGGED RELOAD
    // Reset leaves a reload requested, so the first set after release loads
    // without a flag. A bin write during a change waits for its flag.
    reg  bin_hold;

    wire change_open  = change_pending | late | announce_taken;
    wire bin_release  = bin_hold & ~change_pending & ~late;
    wire reload_cause = (temp_bin_write & ~change_open) | bin_release;

    always @(posedge clk) begin
        if (rst) begin
            reload_request <= 1'b1;
            bin_hold       <= 1'b0;
        end else begin
            if (reload_cause)
                reload_request <= 1'b1;
            else if (pick_reload)
                reload_request <= 1'b0;

            if (temp_bin_write & change_open)
                bin_hold <= 1'b1;
            else if (bin_release)
                bin_hold <= 1'b0;
        end
    end

    // ENGINE WORDS
    // A word is acknowledged once, then ignored until the link drops eng_valid.
    assign eng_ack             = done_engine;
    assign engine_word_written = done_engine_store;

    always @(posedge clk) begin
        if (rst)
            engine_taken <= 1'b0;
        else if (done_engine)
            engine_taken <= 1'b1;
        else if (~eng_valid)
            engine_taken <= 1'b0;
    end

    // APB UPLOAD
    always @(posedge clk) begin
        if (rst) begin
            upload_write_request <= 1'b0;
            upload_read_request  <= 1'b0;
        end else begin
            if (upload_write)
                upload_write_request <= 1'b1;
            else if (pick_write)
                upload_write_request <= 1'b0;

            if (upload_read)
                upload_read_request <= 1'b1;
            else if (pick_read)
                upload_read_request <= 1'b0;
        end
    end

    assign upload_busy    = upload_write_request | upload_read_request | done_write | done_read;
    assign readback_valid = done_read;
    assign readback_data  = done_branch ? read_conj : read_direct;

endmodule
