// Kalman engine that tracks the IQ imbalance of each context from captured banks and writes back taps.
module kalman #(
    parameter TAPS = 4
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,
    input  wire                test_mode,

    // CAPTURE
    output wire                cap_accept,
    input  wire                cap_ready,
    input  wire [5:0]          cap_context,
    output wire                cap_rd_en,
    output wire [7:0]          cap_rd_addr,
    input  wire [63:0]         cap_rd_data,
    output wire                cap_release,

    // REGISTERS
    input  wire                reg_valid,
    input  wire                reg_write,
    input  wire [7:0]          reg_addr,
    input  wire [31:0]         reg_wdata,
    output wire [31:0]         reg_rdata,

    // TAPS
    output wire                tap_valid,
    output wire [5:0]          tap_context,
    output wire [24*TAPS-1:0]  tap_direct,
    output wire [24*TAPS-1:0]  tap_conj,
    input  wire                tap_taken,

    // EVENTS
    output wire                bank_done,
    output wire                update_nonfinite
);

    // SETTINGS
    wire        enable;
    wire [31:0] q;
    wire [31:0] r;
    wire [31:0] p_init;
    wire [31:0] s_min;
    wire        init_request;
    wire        init_all;
    wire        read_request;
    wire [5:0]  command_context;

    // SEQUENCER TO DATAPATH
    wire [5:0]  fetch_a_source;
    wire [5:0]  fetch_b_source;
    wire [5:0]  fetch_c_source;
    wire        issue;
    wire [5:0]  a_source;
    wire        a_negate;
    wire        a_bypass;
    wire [5:0]  b_source;
    wire        b_bypass;
    wire [5:0]  c_source;
    wire        c_negate;
    wire        c_bypass;
    wire [4:0]  destination;
    wire        write;
    wire        mirror;
    wire        check;
    wire        positive;
    wire        capture;
    wire        clamp;
    wire [2:0]  tap_part;
    wire [83:0] pairs;
    wire        nonfinite_clear;
    wire        nonfinite;
    wire        nonfinite_now;

    // FORMER
    wire         former_clear;
    wire         former_valid;
    wire [35:0]  former_pair;
    wire         former_convert;
    wire         former_converted;
    wire [159:0] sums;

    // STATE
    wire [5:0]   bank_context;
    wire         load;
    wire [1:0]   load_word;
    wire         load_write;
    wire [1:0]   load_write_word;
    wire [63:0]  load_a;
    wire [63:0]  load_b;
    wire         store;
    wire [287:0] state;
    wire [63:0]  gain;
    wire         command_waiting;
    wire         command_allow;
    wire         init_busy;
    wire         read_busy;
    wire [287:0] state_read;

    // EVENTS AND TAPS
    wire        bank_active;
    wire        gate_enable;
    wire        update_stored;
    wire        update_dropped;
    wire        bank_dropped;
    wire        length_valid;
    wire [7:0]  length;
    wire        bank_finished;
    wire        tap_send;
    wire        part_write;
    wire [2:0]  part_select;
    wire [11:0] part_fixed;
    wire [11:0] part_fixed_negated;

    // DATAPATH CLOCK
    // The datapath clock runs while a bank is in progress and during reset, so its valid bits clear.
    wire datapath_clk;

    clock_gate u_datapath_gate (
        .clk     (clk),
        .en      (gate_enable),
        .test_en (scan_en),
        .gclk    (datapath_clk)
    );

    kalman_regs u_regs (
        .clk             (clk),
        .rst             (rst),
        .reg_valid       (reg_valid),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .enable          (enable),
        .q               (q),
        .r               (r),
        .p_init          (p_init),
        .s_min           (s_min),
        .init_request    (init_request),
        .init_all        (init_all),
        .read_request    (read_request),
        .command_context (command_context),
        .bank_active     (bank_active),
        .init_busy       (init_busy),
        .read_busy       (read_busy),
        .update_stored   (update_stored),
        .update_dropped  (update_dropped),
        .bank_dropped    (bank_dropped),
        .length_valid    (length_valid),
        .length          (length),
        .bank_finished   (bank_finished),
        .gain            (gain),
        .state_read      (state_read)
    );

    kalman_sequencer u_sequencer (
        .clk              (clk),
        .rst              (rst),
        .enable           (enable),
        .cap_ready        (cap_ready),
        .cap_context      (cap_context),
        .cap_rd_en        (cap_rd_en),
        .cap_rd_addr      (cap_rd_addr),
        .cap_rd_data      (cap_rd_data),
        .cap_release      (cap_release),
        .former_clear     (former_clear),
        .former_valid     (former_valid),
        .former_pair      (former_pair),
        .former_convert   (former_convert),
        .former_converted (former_converted),
        .fetch_a_source   (fetch_a_source),
        .fetch_b_source   (fetch_b_source),
        .fetch_c_source   (fetch_c_source),
        .issue            (issue),
        .a_source         (a_source),
        .a_negate         (a_negate),
        .a_bypass         (a_bypass),
        .b_source         (b_source),
        .b_bypass         (b_bypass),
        .c_source         (c_source),
        .c_negate         (c_negate),
        .c_bypass         (c_bypass),
        .destination      (destination),
        .write            (write),
        .mirror           (mirror),
        .check            (check),
        .positive         (positive),
        .capture          (capture),
        .clamp            (clamp),
        .tap_part         (tap_part),
        .pairs            (pairs),
        .nonfinite_clear  (nonfinite_clear),
        .nonfinite        (nonfinite),
        .nonfinite_now    (nonfinite_now),
        .bank_context     (bank_context),
        .load             (load),
        .load_word        (load_word),
        .store            (store),
        .command_waiting  (command_waiting),
        .command_allow    (command_allow),
        .tap_send         (tap_send),
        .bank_active      (bank_active),
        .gate_enable      (gate_enable),
        .update_stored    (update_stored),
        .update_dropped   (update_dropped),
        .bank_dropped     (bank_dropped),
        .length_valid     (length_valid),
        .length           (length),
        .bank_finished    (bank_finished),
        .update_nonfinite (update_nonfinite)
    );

    kalman_former u_former (
        .clk        (datapath_clk),
        .rst        (rst),
        .clear      (former_clear),
        .pair_valid (former_valid),
        .pair       (former_pair),
        .convert    (former_convert),
        .converted  (former_converted),
        .sums       (sums)
    );

    kalman_datapath u_datapath (
        .clk               (datapath_clk),
        .rst               (rst),
        .fetch_a_source    (fetch_a_source),
        .fetch_b_source    (fetch_b_source),
        .fetch_c_source    (fetch_c_source),
        .issue             (issue),
        .a_source          (a_source),
        .a_negate          (a_negate),
        .a_bypass          (a_bypass),
        .b_source          (b_source),
        .b_bypass          (b_bypass),
        .c_source          (c_source),
        .c_negate          (c_negate),
        .c_bypass          (c_bypass),
        .destination       (destination),
        .write             (write),
        .mirror            (mirror),
        .check             (check),
        .positive          (positive),
        .capture           (capture),
        .clamp             (clamp),
        .tap_part          (tap_part),
        .load_write        (load_write),
        .load_word         (load_write_word),
        .load_a            (load_a),
        .load_b            (load_b),
        .q                 (q),
        .r                 (r),
        .s_min             (s_min),
        .sums              (sums),
        .pairs             (pairs),
        .nonfinite_clear   (nonfinite_clear),
        .nonfinite         (nonfinite),
        .nonfinite_now     (nonfinite_now),
        .state             (state),
        .gain              (gain),
        .tap_write         (part_write),
        .tap_select        (part_select),
        .tap_fixed         (part_fixed),
        .tap_fixed_negated (part_fixed_negated)
    );

    kalman_state u_state (
        .clk             (clk),
        .rst             (rst),
        .test_mode       (test_mode),
        .bank_context    (bank_context),
        .load            (load),
        .load_word       (load_word),
        .load_write      (load_write),
        .load_write_word (load_write_word),
        .load_a          (load_a),
        .load_b          (load_b),
        .store           (store),
        .state           (state),
        .allow           (command_allow),
        .init_request    (init_request),
        .init_context    (command_context),
        .init_all        (init_all),
        .p_init          (p_init),
        .read_request    (read_request),
        .read_context    (command_context),
        .init_busy       (init_busy),
        .read_busy       (read_busy),
        .command_waiting (command_waiting),
        .state_read      (state_read)
    );

    kalman_taps #(
        .TAPS (TAPS)
    ) u_taps (
        .clk                (clk),
        .rst                (rst),
        .part_write         (part_write),
        .part_select        (part_select),
        .part_fixed         (part_fixed),
        .part_fixed_negated (part_fixed_negated),
        .send               (tap_send),
        .send_context       (bank_context),
        .tap_valid          (tap_valid),
        .tap_context        (tap_context),
        .tap_direct         (tap_direct),
        .tap_conj           (tap_conj),
        .tap_taken          (tap_taken)
    );

    assign cap_accept = enable;
    assign bank_done  = bank_finished;

endmodule
