// Ping-pong capture of 256 observed and reference pairs, written on clk_obs and read on clk_kal.
module capture (
    input  wire        obs_clk,
    input  wire        obs_rst,
    input  wire        kal_clk,
    input  wire        kal_rst,
    input  wire        scan_en,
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
    output wire        cap_done,
    output wire        cap_discard,

    input  wire        rd_accept,
    output wire        rd_ready,
    output wire [5:0]  rd_context,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        rd_release
);

    wire [1:0]   obs_enable;
    wire [1:0]   obs_open;
    wire [1:0]   kal_open_seen;
    wire [1:0]   kal_enable;
    wire [1:0]   kal_open;
    wire [1:0]   grant;
    wire [1:0]   select_kal;
    wire [5:0]   tag0;
    wire [5:0]   tag1;
    wire [1:0]   bank_clk;
    wire [3:0]   write_ce;
    wire [6:0]   write_addr;
    wire [63:0]  write_data;
    wire [3:0]   read_ce;
    wire [6:0]   read_addr;
    wire [255:0] read_data;

    // WRITE SIDE
    capture_write u_write (
        .clk            (obs_clk),
        .rst            (obs_rst),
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
        .open           (obs_open),
        .kal_open_seen  (kal_open_seen),
        .enable         (obs_enable),
        .grant          (grant),
        .select_kal     (select_kal),
        .tag0           (tag0),
        .tag1           (tag1),
        .write_ce       (write_ce),
        .write_addr     (write_addr),
        .write_data     (write_data)
    );

    // READ SIDE
    capture_read u_read (
        .clk        (kal_clk),
        .rst        (kal_rst),
        .test_mode  (test_mode),
        .grant      (grant),
        .tag0       (tag0),
        .tag1       (tag1),
        .open       (kal_open),
        .enable     (kal_enable),
        .rd_accept  (rd_accept),
        .rd_ready   (rd_ready),
        .rd_context (rd_context),
        .rd_en      (rd_en),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data),
        .rd_release (rd_release),
        .read_ce    (read_ce),
        .read_addr  (read_addr),
        .read_data  (read_data)
    );

    // BANKS
    // The SRAM clocks come only from these switches. The select of each bank's pin mux changes
    // only while both of its clocks are stopped.
    genvar b;
    genvar h;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            clock_switch u_switch (
                .clk_a        (obs_clk),
                .enable_a     (obs_enable[b]),
                .open_a       (obs_open[b]),
                .other_open_a (kal_open_seen[b]),
                .clk_b        (kal_clk),
                .enable_b     (kal_enable[b]),
                .open_b       (kal_open[b]),
                .gclk         (bank_clk[b])
            );

            for (h = 0; h < 2; h = h + 1) begin : g_half
                wire       ce   = select_kal[b] ? read_ce[2 * b + h] : write_ce[2 * b + h];
                wire [6:0] addr = select_kal[b] ? read_addr : write_addr;

                sram_128x64 u_sram (
                    .clk   (bank_clk[b]),
                    .ce    (ce),
                    .we    (~select_kal[b]),
                    .addr  (addr),
                    .wdata (write_data),
                    .rdata (read_data[128 * b + 64 * h +: 64])
                );
            end
        end
    endgenerate

endmodule
