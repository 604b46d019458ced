// Clock controllers, test clock mux and reset synchronizers of the block.
module clock_ctrl (
    input  wire clk_obs,
    input  wire clk_kal,
    input  wire pclk,
    input  wire scan_clk,
    input  wire scan_en,
    input  wire test_mode,
    input  wire test_occ_sel,
    input  wire rst_obs_n,
    input  wire rst_kal_n,
    input  wire rst_apb_n,
    output wire obs_clk,
    output wire kal_clk,
    output wire apb_clk,
    output wire obs_rst,
    output wire kal_rst,
    output wire apb_rst
);

    // CLOCKS
    occ u_occ_obs (
        .fast_clk       (clk_obs),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .capture_select (~test_occ_sel),
        .clk_out        (obs_clk)
    );

    occ u_occ_kal (
        .fast_clk       (clk_kal),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .capture_select (test_occ_sel),
        .clk_out        (kal_clk)
    );

    clock_mux u_pclk_mux (
        .func_clk  (pclk),
        .test_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (apb_clk)
    );

    // RESETS
    reset_sync u_obs_reset (
        .clk       (obs_clk),
        .rst_n     (rst_obs_n),
        .test_mode (test_mode),
        .rst       (obs_rst)
    );

    reset_sync u_kal_reset (
        .clk       (kal_clk),
        .rst_n     (rst_kal_n),
        .test_mode (test_mode),
        .rst       (kal_rst)
    );

    reset_sync u_apb_reset (
        .clk       (apb_clk),
        .rst_n     (rst_apb_n),
        .test_mode (test_mode),
        .rst       (apb_rst)
    );

endmodule
