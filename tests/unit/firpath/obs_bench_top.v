// Clock-domain slice of the top with the ingress, FIR, tap manager and register bank.
module obs_bench_top #(
    parameter TAPS = 4
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_mode,
    input  wire                 scan_en,
    input  wire [11:0]          obs_i,
    input  wire [11:0]          obs_q,
    input  wire                 obs_valid,
    input  wire [3:0]           obs_gain,
    input  wire                 obs_gain_change,
    output wire [15:0]          eq_i,
    output wire [15:0]          eq_q,
    output wire                 eq_valid,
    input  wire                 reg_valid,
    input  wire                 reg_write,
    input  wire [7:0]           reg_addr,
    input  wire [31:0]          reg_wdata,
    output wire [31:0]          reg_rdata,
    input  wire                 eng_valid,
    input  wire [5:0]           eng_context,
    input  wire [24*TAPS-1:0]   eng_direct,
    input  wire [24*TAPS-1:0]   eng_conj,
    output wire                 eng_ack,
    output wire                 coef_load,
    output wire                 coef_swap,
    output wire [5:0]           active_context,
    output wire                 change_pending,
    output wire                 tap_late,
    output wire                 cap_trigger,
    output wire                 sram_enabled,
    output wire [11:0]          r_i,
    output wire [11:0]          r_q
);

    localparam WORD = 24 * TAPS;

    wire [11:0] x_i;
    wire [11:0] x_q;
    wire        x_valid;
    wire        x_flag;
    wire        r_valid;
    wire        announce;
    wire [3:0]  announce_gain;

    ingress u_ingress (
        .clk             (clk),
        .rst             (rst),
        .obs_i           (obs_i),
        .obs_q           (obs_q),
        .obs_valid       (obs_valid),
        .obs_gain        (obs_gain),
        .obs_gain_change (obs_gain_change),
        .ref_i           (obs_q),
        .ref_q           (obs_i),
        .ref_valid       (obs_valid),
        .x_i             (x_i),
        .x_q             (x_q),
        .x_valid         (x_valid),
        .x_flag          (x_flag),
        .r_i             (r_i),
        .r_q             (r_q),
        .r_valid         (r_valid),
        .announce        (announce),
        .announce_gain   (announce_gain)
    );

    wire [WORD-1:0] coef_direct;
    wire [WORD-1:0] coef_conj;

    wl_fir #(
        .TAPS (TAPS)
    ) u_wl_fir (
        .clk         (clk),
        .rst         (rst),
        .x_i         (x_i),
        .x_q         (x_q),
        .x_valid     (x_valid),
        .coef_load   (coef_load),
        .coef_direct (coef_direct),
        .coef_conj   (coef_conj),
        .coef_swap   (coef_swap),
        .scan_en     (scan_en),
        .eq_i        (eq_i),
        .eq_q        (eq_q),
        .eq_valid    (eq_valid)
    );

    wire [1:0]      temp_bin;
    wire            temp_bin_write;
    wire            accept_engine_taps;
    wire [5:0]      upload_context;
    wire            upload_branch;
    wire            upload_write;
    wire            upload_read;
    wire [WORD-1:0] upload_data;
    wire            upload_busy;
    wire            readback_valid;
    wire [WORD-1:0] readback_data;
    wire            engine_word_written;
    wire            cap_continuous;

    obs_regs #(
        .TAPS (TAPS)
    ) u_obs_regs (
        .clk                 (clk),
        .rst                 (rst),
        .reg_valid           (reg_valid),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (reg_rdata),
        .temp_bin            (temp_bin),
        .temp_bin_write      (temp_bin_write),
        .accept_engine_taps  (accept_engine_taps),
        .upload_context      (upload_context),
        .upload_branch       (upload_branch),
        .upload_write        (upload_write),
        .upload_read         (upload_read),
        .upload_data         (upload_data),
        .upload_busy         (upload_busy),
        .readback_valid      (readback_valid),
        .readback_data       (readback_data),
        .active_context      (active_context),
        .change_pending      (change_pending),
        .tap_late            (tap_late),
        .engine_word_written (engine_word_written),
        .cap_trigger         (cap_trigger),
        .cap_continuous      (cap_continuous),
        .cap_busy            (cap_continuous),
        .cap_owner           ({r_valid, x_valid}),
        .cap_done            (r_valid),
        .cap_discard         (x_flag)
    );

    tap_manager #(
        .TAPS (TAPS)
    ) u_tap_manager (
        .clk                 (clk),
        .rst                 (rst),
        .test_mode           (test_mode),
        .announce            (announce),
        .announce_gain       (announce_gain),
        .x_flag              (x_flag),
        .temp_bin            (temp_bin),
        .temp_bin_write      (temp_bin_write),
        .accept_engine_taps  (accept_engine_taps),
        .upload_context      (upload_context),
        .upload_branch       (upload_branch),
        .upload_write        (upload_write),
        .upload_read         (upload_read),
        .upload_data         (upload_data),
        .upload_busy         (upload_busy),
        .readback_valid      (readback_valid),
        .readback_data       (readback_data),
        .eng_valid           (eng_valid),
        .eng_context         (eng_context),
        .eng_direct          (eng_direct),
        .eng_conj            (eng_conj),
        .eng_ack             (eng_ack),
        .coef_load           (coef_load),
        .coef_direct         (coef_direct),
        .coef_conj           (coef_conj),
        .coef_swap           (coef_swap),
        .active_context      (active_context),
        .change_pending      (change_pending),
        .tap_late            (tap_late),
        .engine_word_written (engine_word_written)
    );

    assign sram_enabled = u_tap_manager.direct_ce | u_tap_manager.conj_ce;

endmodule
