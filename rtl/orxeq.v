// Observation equalizer with Kalman-tracked IQ mismatch, one per group of eight transmit chains.
module orxeq #(
    parameter TAPS = 6
) (
    // WEST
    input  wire        clk_obs,
    input  wire        rst_obs_n,
    input  wire [11:0] obs_i,
    input  wire [11:0] obs_q,
    input  wire        obs_valid,
    input  wire [3:0]  obs_gain,
    input  wire        obs_gain_change,
    input  wire [11:0] ref_i,
    input  wire [11:0] ref_q,
    input  wire        ref_valid,

    // EAST
    output wire [15:0] eq_i,
    output wire [15:0] eq_q,
    output wire        eq_valid,

    // NORTH
    input  wire        clk_kal,

    // SOUTH, APB
    input  wire        pclk,
    input  wire        rst_apb_n,
    input  wire        rst_kal_n,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,

    // SOUTH, TEST
    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        test_occ_sel,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam WORD = 24 * TAPS;

    // CLOCKS AND RESETS
    wire obs_clk;
    wire kal_clk;
    wire apb_clk;
    wire obs_rst;
    wire kal_rst;
    wire apb_rst;

    clock_ctrl u_clock_ctrl (
        .clk_obs      (clk_obs),
        .clk_kal      (clk_kal),
        .pclk         (pclk),
        .scan_clk     (scan_clk),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .test_occ_sel (test_occ_sel),
        .rst_obs_n    (rst_obs_n),
        .rst_kal_n    (rst_kal_n),
        .rst_apb_n    (rst_apb_n),
        .obs_clk      (obs_clk),
        .kal_clk      (kal_clk),
        .apb_clk      (apb_clk),
        .obs_rst      (obs_rst),
        .kal_rst      (kal_rst),
        .apb_rst      (apb_rst)
    );

    // INGRESS
    wire [11:0] x_i;
    wire [11:0] x_q;
    wire        x_valid;
    wire        x_flag;
    wire [11:0] r_i;
    wire [11:0] r_q;
    wire        r_valid;
    wire        announce;
    wire [3:0]  announce_gain;

    ingress u_ingress (
        .clk             (obs_clk),
        .rst             (obs_rst),
        .obs_i           (obs_i),
        .obs_q           (obs_q),
        .obs_valid       (obs_valid),
        .obs_gain        (obs_gain),
        .obs_gain_change (obs_gain_change),
        .ref_i           (ref_i),
        .ref_q           (ref_q),
        .ref_valid       (ref_valid),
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

    // FIR
    wire            coef_load;
    wire [WORD-1:0] coef_direct;
    wire [WORD-1:0] coef_conj;
    wire            coef_swap;

    wl_fir #(
        .TAPS (TAPS)
    ) u_wl_fir (
        .clk         (obs_clk),
        .rst         (obs_rst),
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

    // OBSERVATION-SIDE REGISTERS
    wire        obs_reg_valid;
    wire        obs_reg_write;
    wire [7:0]  obs_reg_addr;
    wire [31:0] obs_reg_wdata;
    wire [31:0] obs_reg_rdata;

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
    wire [5:0]      active_context;
    wire            change_pending;
    wire            tap_late;
    wire            engine_word_written;

    wire       cap_trigger;
    wire       cap_continuous;
    wire       cap_busy;
    wire [1:0] cap_owner;
    wire       cap_done;
    wire       cap_discard;

    obs_regs #(
        .TAPS (TAPS)
    ) u_obs_regs (
        .clk                 (obs_clk),
        .rst                 (obs_rst),
        .reg_valid           (obs_reg_valid),
        .reg_write           (obs_reg_write),
        .reg_addr            (obs_reg_addr),
        .reg_wdata           (obs_reg_wdata),
        .reg_rdata           (obs_reg_rdata),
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
        .cap_busy            (cap_busy),
        .cap_owner           (cap_owner),
        .cap_done            (cap_done),
        .cap_discard         (cap_discard)
    );

    // TAP SETS
    wire            eng_valid;
    wire [5:0]      eng_context;
    wire [WORD-1:0] eng_direct;
    wire [WORD-1:0] eng_conj;
    wire            eng_ack;

    tap_manager #(
        .TAPS (TAPS)
    ) u_tap_manager (
        .clk                 (obs_clk),
        .rst                 (obs_rst),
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

    // CAPTURE
    wire        cap_accept;
    wire        cap_ready;
    wire [5:0]  cap_context;
    wire        cap_rd_en;
    wire [7:0]  cap_rd_addr;
    wire [63:0] cap_rd_data;
    wire        cap_release;

    capture u_capture (
        .obs_clk        (obs_clk),
        .obs_rst        (obs_rst),
        .kal_clk        (kal_clk),
        .kal_rst        (kal_rst),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .x_i            (x_i),
        .x_q            (x_q),
        .x_valid        (x_valid),
        .x_flag         (x_flag),
        .r_i            (r_i),
        .r_q            (r_q),
        .r_valid        (r_valid),
        .active_context (active_context),
        .cap_trigger    (cap_trigger),
        .cap_continuous (cap_continuous),
        .cap_busy       (cap_busy),
        .cap_owner      (cap_owner),
        .cap_done       (cap_done),
        .cap_discard    (cap_discard),
        .rd_accept      (cap_accept),
        .rd_ready       (cap_ready),
        .rd_context     (cap_context),
        .rd_en          (cap_rd_en),
        .rd_addr        (cap_rd_addr),
        .rd_data        (cap_rd_data),
        .rd_release     (cap_release)
    );

    // KALMAN ENGINE
    wire        kal_reg_valid;
    wire        kal_reg_write;
    wire [7:0]  kal_reg_addr;
    wire [31:0] kal_reg_wdata;
    wire [31:0] kal_reg_rdata;

    wire            tap_valid;
    wire [5:0]      tap_context;
    wire [WORD-1:0] tap_direct;
    wire [WORD-1:0] tap_conj;
    wire            tap_taken;
    wire            bank_done;
    wire            update_nonfinite;

    kalman #(
        .TAPS (TAPS)
    ) u_kalman (
        .clk              (kal_clk),
        .rst              (kal_rst),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .cap_accept       (cap_accept),
        .cap_ready        (cap_ready),
        .cap_context      (cap_context),
        .cap_rd_en        (cap_rd_en),
        .cap_rd_addr      (cap_rd_addr),
        .cap_rd_data      (cap_rd_data),
        .cap_release      (cap_release),
        .reg_valid        (kal_reg_valid),
        .reg_write        (kal_reg_write),
        .reg_addr         (kal_reg_addr),
        .reg_wdata        (kal_reg_wdata),
        .reg_rdata        (kal_reg_rdata),
        .tap_valid        (tap_valid),
        .tap_context      (tap_context),
        .tap_direct       (tap_direct),
        .tap_conj         (tap_conj),
        .tap_taken        (tap_taken),
        .bank_done        (bank_done),
        .update_nonfinite (update_nonfinite)
    );

    // TAP WRITE-BACK, CLK_KAL TO CLK_OBS
    handshake #(
        .WIDTH (6 + 2 * WORD)
    ) u_tap_link (
        .src_clk   (kal_clk),
        .src_rst   (kal_rst),
        .src_valid (tap_valid),
        .src_data  ({tap_context, tap_conj, tap_direct}),
        .src_ready (tap_taken),
        .dst_clk   (obs_clk),
        .dst_rst   (obs_rst),
        .dst_valid (eng_valid),
        .dst_data  ({eng_context, eng_conj, eng_direct}),
        .dst_ack   (eng_ack)
    );

    // APB
    apb_regs #(
        .TAPS (TAPS)
    ) u_apb_regs (
        .pclk             (apb_clk),
        .prst             (apb_rst),
        .paddr            (apb_paddr),
        .psel             (apb_psel),
        .penable          (apb_penable),
        .pwrite           (apb_pwrite),
        .pwdata           (apb_pwdata),
        .prdata           (apb_prdata),
        .pready           (apb_pready),
        .pslverr          (apb_pslverr),
        .irq              (irq),
        .obs_clk          (obs_clk),
        .obs_rst          (obs_rst),
        .obs_reg_valid    (obs_reg_valid),
        .obs_reg_write    (obs_reg_write),
        .obs_reg_addr     (obs_reg_addr),
        .obs_reg_wdata    (obs_reg_wdata),
        .obs_reg_rdata    (obs_reg_rdata),
        .kal_clk          (kal_clk),
        .kal_rst          (kal_rst),
        .kal_reg_valid    (kal_reg_valid),
        .kal_reg_write    (kal_reg_write),
        .kal_reg_addr     (kal_reg_addr),
        .kal_reg_wdata    (kal_reg_wdata),
        .kal_reg_rdata    (kal_reg_rdata),
        .tap_late         (tap_late),
        .cap_discard      (cap_discard),
        .bank_done        (bank_done),
        .update_nonfinite (update_nonfinite)
    );

    // SCAN
    // Chains are stitched in the layout database, which rewires these outputs.
    assign scan_out = 8'b0;

endmodule
