// APB3 slave on pclk with its own registers and a bridge to the two fast register banks.
module apb_regs #(
    parameter TAPS = 4
) (
    input  wire        pclk,
    input  wire        prst,
    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    output reg         irq,

    input  wire        obs_clk,
    input  wire        obs_rst,
    output wire        obs_reg_valid,
    output wire        obs_reg_write,
    output wire [7:0]  obs_reg_addr,
    output wire [31:0] obs_reg_wdata,
    input  wire [31:0] obs_reg_rdata,

    input  wire        kal_clk,
    input  wire        kal_rst,
    output wire        kal_reg_valid,
    output wire        kal_reg_write,
    output wire [7:0]  kal_reg_addr,
    output wire [31:0] kal_reg_wdata,
    input  wire [31:0] kal_reg_rdata,

    input  wire        tap_late,
    input  wire        cap_discard,
    input  wire        bank_done,
    input  wire        update_nonfinite
);

    localparam [31:0] ID = 32'h4F52_5851;

    localparam [7:0] ADDR_ID            = 8'h00;
    localparam [7:0] ADDR_CONFIG        = 8'h04;
    localparam [7:0] ADDR_DOMAIN_STATUS = 8'h08;
    localparam [7:0] ADDR_IRQ_STATUS    = 8'h0C;
    localparam [7:0] ADDR_IRQ_ENABLE    = 8'h10;

    // DOMAIN RESETS SEEN FROM PCLK
    wire obs_reset_seen;
    wire kal_reset_seen;

    sync_bit u_obs_reset_sync (
        .clk (pclk),
        .d   (obs_rst),
        .q   (obs_reset_seen)
    );

    sync_bit u_kal_reset_sync (
        .clk (pclk),
        .d   (kal_rst),
        .q   (kal_reset_seen)
    );

    // BRIDGE STATE
    reg         busy;          // a domain access is outstanding
    reg         target_kal;
    reg         sent;
    reg         access_write;
    wire        obs_idle;
    wire        obs_done;
    wire [31:0] obs_response;
    wire        kal_idle;
    wire        kal_done;
    wire [31:0] kal_response;

    // DECODE
    // In the first cycle after this side's reset an access is also taken in its access phase,
    // because one held through the reset had its setup phase while the slave was in reset.
    reg  reset_exit;
    wire setup      = psel & (~penable | reset_exit) & ~pready & ~busy;
    wire aligned    = paddr[1:0] == 2'b00;
    wire local_hit  = aligned & (paddr[11:8] == 4'h0) & (paddr[7:0] <= ADDR_IRQ_ENABLE);
    wire obs_hit    = aligned & (paddr[11:8] == 4'h1);
    wire kal_hit    = aligned & (paddr[11:8] == 4'h2);
    wire obs_refuse = obs_hit & obs_reset_seen;
    wire kal_refuse = kal_hit & kal_reset_seen;
    wire refuse     = ~(local_hit | obs_hit | kal_hit) | obs_refuse | kal_refuse;

    // PCLK REGISTERS
    reg  [3:0]  irq_status;
    reg  [3:0]  irq_enable;
    reg  [31:0] local_rdata;
    wire [3:0]  events;
    wire        local_write = setup & local_hit & pwrite;

    always @(*) begin
        case (paddr[7:0])
            ADDR_ID:            local_rdata = ID;
            ADDR_CONFIG:        local_rdata = TAPS;
            ADDR_DOMAIN_STATUS: local_rdata = {30'b0, kal_reset_seen, obs_reset_seen};
            ADDR_IRQ_STATUS:    local_rdata = {28'b0, irq_status};
            ADDR_IRQ_ENABLE:    local_rdata = {28'b0, irq_enable};
            default:            local_rdata = 32'b0;
        endcase
    end

    always @(posedge pclk) begin
        if (prst) begin
            irq_status <= 4'b0;
            irq_enable <= 4'b0;
            irq        <= 1'b0;
        end else begin
            if (local_write && paddr[7:0] == ADDR_IRQ_STATUS)
                irq_status <= (irq_status & ~pwdata[3:0]) | events;
            else
                irq_status <= irq_status | events;

            if (local_write && paddr[7:0] == ADDR_IRQ_ENABLE)
                irq_enable <= pwdata[3:0];

            irq <= |(irq_status & irq_enable);
        end
    end

    // EVENTS
    apb_event u_tap_late_event (
        .clk               (obs_clk),
        .rst               (obs_rst),
        .pulse             (tap_late),
        .pclk              (pclk),
        .domain_reset_seen (obs_reset_seen),
        .event_seen        (events[0])
    );

    apb_event u_cap_discard_event (
        .clk               (obs_clk),
        .rst               (obs_rst),
        .pulse             (cap_discard),
        .pclk              (pclk),
        .domain_reset_seen (obs_reset_seen),
        .event_seen        (events[1])
    );

    apb_event u_bank_done_event (
        .clk               (kal_clk),
        .rst               (kal_rst),
        .pulse             (bank_done),
        .pclk              (pclk),
        .domain_reset_seen (kal_reset_seen),
        .event_seen        (events[2])
    );

    apb_event u_update_nonfinite_event (
        .clk               (kal_clk),
        .rst               (kal_rst),
        .pulse             (update_nonfinite),
        .pclk              (pclk),
        .domain_reset_seen (kal_reset_seen),
        .event_seen        (events[3])
    );

    // BRIDGE
    wire [40:0] request = {pwrite, paddr[7:0], pwdata};

    wire target_reset_seen = target_kal ? kal_reset_seen : obs_reset_seen;
    wire target_idle       = target_kal ? kal_idle : obs_idle;
    wire target_done       = target_kal ? kal_done : obs_done;
    wire [31:0] target_response = target_kal ? kal_response : obs_response;
    wire start             = busy & ~sent & target_idle;

    always @(posedge pclk) begin
        reset_exit <= prst;
    end

    always @(posedge pclk) begin
        if (prst) begin
            busy         <= 1'b0;
            target_kal   <= 1'b0;
            sent         <= 1'b0;
            access_write <= 1'b0;
            pready       <= 1'b0;
            pslverr      <= 1'b0;
            prdata       <= 32'b0;
        end else if (pready) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'b0;
        end else if (setup) begin
            if (refuse) begin
                pready  <= 1'b1;
                pslverr <= 1'b1;
            end else if (local_hit) begin
                pready <= 1'b1;
                if (!pwrite)
                    prdata <= local_rdata;
            end else begin
                busy         <= 1'b1;
                target_kal   <= kal_hit;
                sent         <= 1'b0;
                access_write <= pwrite;
            end
        end else if (busy) begin
            if (start)
                sent <= 1'b1;

            // A domain that enters reset drops the request and the access ends with an error.
            if (target_reset_seen) begin
                busy    <= 1'b0;
                pready  <= 1'b1;
                pslverr <= 1'b1;
            end else if (target_done) begin
                busy   <= 1'b0;
                pready <= 1'b1;
                if (!access_write)
                    prdata <= target_response;
            end
        end
    end

    apb_link u_obs_link (
        .pclk      (pclk),
        .prst      (prst | obs_reset_seen),
        .start     (start & ~target_kal),
        .request   (request),
        .idle      (obs_idle),
        .done      (obs_done),
        .response  (obs_response),
        .clk       (obs_clk),
        .rst       (obs_rst),
        .reg_valid (obs_reg_valid),
        .reg_write (obs_reg_write),
        .reg_addr  (obs_reg_addr),
        .reg_wdata (obs_reg_wdata),
        .reg_rdata (obs_reg_rdata)
    );

    apb_link u_kal_link (
        .pclk      (pclk),
        .prst      (prst | kal_reset_seen),
        .start     (start & target_kal),
        .request   (request),
        .idle      (kal_idle),
        .done      (kal_done),
        .response  (kal_response),
        .clk       (kal_clk),
        .rst       (kal_rst),
        .reg_valid (kal_reg_valid),
        .reg_write (kal_reg_write),
        .reg_addr  (kal_reg_addr),
        .reg_wdata (kal_reg_wdata),
        .reg_rdata (kal_reg_rdata)
    );

endmodule
