`timescale 1ns / 1ps

module lockstep_tb;

  // PORTS
  logic        clk_obs = 1'b0;
  logic        clk_kal = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_obs_n = 1'b0;
  logic        rst_kal_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic [11:0] obs_i = '0;
  logic [11:0] obs_q = '0;
  logic        obs_valid = 1'b0;
  logic [3:0]  obs_gain = '0;
  logic        obs_gain_change = 1'b0;
  logic [11:0] ref_i = '0;
  logic [11:0] ref_q = '0;
  logic        ref_valid = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;

  wire  [15:0] eq_i;
  wire  [15:0] eq_q;
  wire         eq_valid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [7:0]  scan_out;

  wire  [15:0] reference_eq_i;
  wire  [15:0] reference_eq_q;
  wire         reference_eq_valid;
  wire  [31:0] reference_apb_prdata;
  wire         reference_apb_pready;
  wire         reference_apb_pslverr;
  wire         reference_irq;
  wire  [7:0]  reference_scan_out;

  // RELEASE UNDER TEST
  orxeq dut (
    .clk_obs         (clk_obs),
    .rst_obs_n       (rst_obs_n),
    .obs_i           (obs_i),
    .obs_q           (obs_q),
    .obs_valid       (obs_valid),
    .obs_gain        (obs_gain),
    .obs_gain_change (obs_gain_change),
    .ref_i           (ref_i),
    .ref_q           (ref_q),
    .ref_valid       (ref_valid),
    .eq_i            (eq_i),
    .eq_q            (eq_q),
    .eq_valid        (eq_valid),
    .clk_kal         (clk_kal),
    .pclk            (pclk),
    .rst_apb_n       (rst_apb_n),
    .rst_kal_n       (rst_kal_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .test_occ_sel    (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // RELEASE 1.2, MODULES RENAMED
  r12_orxeq reference (
    .clk_obs         (clk_obs),
    .rst_obs_n       (rst_obs_n),
    .obs_i           (obs_i),
    .obs_q           (obs_q),
    .obs_valid       (obs_valid),
    .obs_gain        (obs_gain),
    .obs_gain_change (obs_gain_change),
    .ref_i           (ref_i),
    .ref_q           (ref_q),
    .ref_valid       (ref_valid),
    .eq_i            (reference_eq_i),
    .eq_q            (reference_eq_q),
    .eq_valid        (reference_eq_valid),
    .clk_kal         (clk_kal),
    .pclk            (pclk),
    .rst_apb_n       (rst_apb_n),
    .rst_kal_n       (rst_kal_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (reference_apb_prdata),
    .apb_pready      (reference_apb_pready),
    .apb_pslverr     (reference_apb_pslverr),
    .irq             (reference_irq),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .test_occ_sel    (1'b0),
    .scan_in         (8'd0),
    .scan_out        (reference_scan_out)
  );

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID                 = 12'h000;
  localparam bit [11:0] ADDR_CONFIG             = 12'h004;
  localparam bit [11:0] ADDR_DOMAIN_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_IRQ_STATUS         = 12'h00C;
  localparam bit [11:0] ADDR_IRQ_ENABLE         = 12'h010;
  localparam bit [11:0] ADDR_OBS_CTRL           = 12'h100;
  localparam bit [11:0] ADDR_TEMP_BIN           = 12'h104;
  localparam bit [11:0] ADDR_CAPTURE_TRIGGER    = 12'h108;
  localparam bit [11:0] ADDR_CAPTURE_STATUS     = 12'h10C;
  localparam bit [11:0] ADDR_CAPTURE_COUNT      = 12'h110;
  localparam bit [11:0] ADDR_DISCARD_COUNT      = 12'h114;
  localparam bit [11:0] ADDR_TAP_STATUS         = 12'h118;
  localparam bit [11:0] ADDR_TAP_SELECT         = 12'h11C;
  localparam bit [11:0] ADDR_TAP_COMMAND        = 12'h120;
  localparam bit [11:0] ADDR_TAP_COMMAND_STATUS = 12'h124;
  localparam bit [11:0] ADDR_ENGINE_WORD_COUNT  = 12'h128;
  localparam bit [11:0] ADDR_TAP_STAGE          = 12'h140;
  localparam bit [11:0] ADDR_TAP_READBACK       = 12'h160;
  localparam bit [11:0] ADDR_KAL_CTRL           = 12'h200;
  localparam bit [11:0] ADDR_Q                  = 12'h204;
  localparam bit [11:0] ADDR_R                  = 12'h208;
  localparam bit [11:0] ADDR_P_INIT             = 12'h20C;
  localparam bit [11:0] ADDR_S_MIN              = 12'h210;
  localparam bit [11:0] ADDR_INIT_COMMAND       = 12'h214;
  localparam bit [11:0] ADDR_KAL_STATUS         = 12'h218;
  localparam bit [11:0] ADDR_UPDATE_MAX_CYCLES  = 12'h21C;
  localparam bit [11:0] ADDR_UPDATE_COUNT       = 12'h220;
  localparam bit [11:0] ADDR_NONFINITE_COUNT    = 12'h224;
  localparam bit [11:0] ADDR_BANK_COUNT         = 12'h228;
  localparam bit [11:0] ADDR_GAIN_RE            = 12'h22C;
  localparam bit [11:0] ADDR_GAIN_IM            = 12'h230;
  localparam bit [11:0] ADDR_STATE_COMMAND      = 12'h234;
  localparam bit [11:0] ADDR_STATE_READ         = 12'h240;

  // Engine settings of the workload case: Q, R, P_INIT
  localparam bit [31:0] SETTING_Q      = 32'h3089_705F;
  localparam bit [31:0] SETTING_R      = 32'h3586_37BD;
  localparam bit [31:0] SETTING_P_INIT = 32'h3C23_D70A;
  localparam bit [31:0] SETTING_S_MIN  = 32'h3380_0000;

  localparam int     LEAD = 32;                 // flag cycle minus announcement cycle, directed windows
  localparam int     RESET_NS = 100;
  localparam int     PRINTED = 12;              // mismatches printed
  localparam int     GAINS = 8;                 // gain indices driven, bins 0 and 1 only
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // RUN SETTINGS
  int  seed = 1;
  real obs_period = 0.833;
  real kal_period = 1.25;
  real apb_period = 10.0;
  int  taps = 6;
  int  errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  // CLOCKS
  task automatic start_clocks();
    real obs_high = $floor(obs_period * 500.0 + 0.5) / 1000.0;
    real obs_low = obs_period - obs_high;
    real obs_phase = $urandom_range(999) * obs_period / 1000.0;
    real kal_phase = $urandom_range(999) * kal_period / 1000.0;
    real apb_phase = $urandom_range(999) * apb_period / 1000.0;
    fork
      begin
        #(obs_phase);
        forever begin
          #(obs_low) clk_obs = 1'b1;
          #(obs_high) clk_obs = 1'b0;
        end
      end
      begin
        #(kal_phase);
        forever begin
          #(kal_period / 2.0) clk_kal = 1'b1;
          #(kal_period / 2.0) clk_kal = 1'b0;
        end
      end
      begin
        #(apb_phase);
        forever begin
          #(apb_period / 2.0) pclk = 1'b1;
          #(apb_period / 2.0) pclk = 1'b0;
        end
      end
    join_none
  endtask

  // LOCKSTEP COMPARE
  // Every output port, compared with four states at each rising edge of each clock, so an X
  // on one side only is a mismatch.
  wire [75:0] design_ports = {eq_valid, eq_i, eq_q, apb_prdata, apb_pready, apb_pslverr, irq, scan_out};
  wire [75:0] reference_ports = {reference_eq_valid, reference_eq_i, reference_eq_q, reference_apb_prdata,
                                 reference_apb_pready, reference_apb_pslverr, reference_irq, reference_scan_out};

  longint obs_edges = 0;
  longint kal_edges = 0;
  longint apb_edges = 0;
  longint mismatches = 0;
  longint unknown_outputs = 0;
  bit     unknown_watch = 1'b0;           // from the end of bring-up, when every selectable set is known

  function automatic string port_text(logic [75:0] ports);
    return $sformatf("eq_valid %b eq_i %h eq_q %h prdata %h pready %b pslverr %b irq %b scan_out %h", ports[75],
                     ports[74:59], ports[58:43], ports[42:11], ports[10], ports[9], ports[8], ports[7:0]);
  endfunction

  function automatic void compare(string clock_name, longint edge_number);
    if (design_ports !== reference_ports) begin
      mismatches++;
      if (mismatches <= PRINTED) begin
        $display("MISMATCH %0.3f ns, %s edge %0d, obs cycle %0d", $realtime, clock_name, edge_number, obs_cycle);
        $display("  1.3: %s", port_text(design_ports));
        $display("  1.2: %s", port_text(reference_ports));
      end
    end
  endfunction

  always @(posedge clk_obs) begin
    obs_edges++;
    compare("clk_obs", obs_edges);
    if (unknown_watch && reference_eq_valid === 1'b1 && $isunknown({reference_eq_i, reference_eq_q})) begin
      unknown_outputs++;
      if (unknown_outputs <= 3)
        note($sformatf("unknown output at obs cycle %0d", obs_cycle));
    end
  end

  always @(posedge clk_kal) begin
    kal_edges++;
    compare("clk_kal", kal_edges);
  end

  always @(posedge pclk) begin
    apb_edges++;
    compare("pclk", apb_edges);
  end

  // OBSERVATION PINS
  // Driven at the falling edge. Gain changes and flags are scheduled by cycle, samples come from
  // the pair queue (captures) or at random with valid gaps.
  longint    obs_cycle = 0;
  realtime   obs_fall_time = 0.0;
  bit [3:0]  gain_at [longint];
  bit        flag_at [longint];
  bit [47:0] pair_queue [$];
  int        valid_rate = 100;
  int        ref_rate = 100;
  int        amplitude = 2047;
  bit [3:0]  pin_gain = 4'd0;             // gain on the pins once every scheduled change is out
  longint    window_flag = 0;             // flag cycle of the last scheduled change

  always @(negedge clk_obs) begin
    bit [47:0] pair;
    obs_cycle++;
    obs_fall_time = $realtime;
    if (gain_at.exists(obs_cycle)) begin
      obs_gain = gain_at[obs_cycle];
      gain_at.delete(obs_cycle);
    end
    obs_gain_change = flag_at.exists(obs_cycle);
    if (obs_gain_change)
      flag_at.delete(obs_cycle);
    if (pair_queue.size() > 0) begin
      pair = pair_queue.pop_front();
      obs_valid = 1'b1;
      ref_valid = 1'b1;
      {ref_q, ref_i, obs_q, obs_i} = pair;
    end else begin
      obs_valid = $urandom_range(99) < valid_rate;
      ref_valid = $urandom_range(99) < ref_rate;
      obs_i = 12'($signed($urandom_range(2 * amplitude)) - amplitude);
      obs_q = 12'($signed($urandom_range(2 * amplitude)) - amplitude);
      ref_i = 12'($urandom);
      ref_q = 12'($urandom);
    end
  end

  task automatic wait_obs(int cycles);
    repeat (cycles) @(negedge clk_obs);
  endtask

  task automatic wait_until(longint cycle);
    while (obs_cycle < cycle)
      @(negedge clk_obs);
  endtask

  // announce gain at the pins in cycle at and flag it lead cycles later (no flag for lead < 0)
  task automatic schedule_change(longint at, int gain, int lead);
    gain_at[at] = 4'(gain);
    pin_gain = 4'(gain);
    if (lead >= 0) begin
      flag_at[at + lead] = 1'b1;
      window_flag = at + lead;
    end
  endtask

  // One bank of pairs: the observation is the reference with a random Q imbalance, so the engine
  // finds finite updates and forms tap words that differ from update to update.
  task automatic queue_bank();
    for (int n = 0; n < 256; n++) begin
      int xi = $urandom_range(2400) - 1200;
      int xq = $urandom_range(2400) - 1200;
      int yi = xi + $urandom_range(16) - 8;
      int yq = xq + (xi * ($urandom_range(200) - 100)) / 1024 + $urandom_range(60) - 30;
      pair_queue.push_back({12'(xq), 12'(xi), 12'(yq), 12'(yi)});
    end
  endtask

  // APB MASTER
  // One transfer at a time. A transfer may be held back to a given falling pclk edge, so that a
  // domain write can be placed against a gain change.
  bit        apb_request = 1'b0;
  bit        apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit [31:0] apb_result;
  bit        apb_error;
  longint    apb_start_edge = 0;
  longint    apb_falls = 0;
  longint    apb_setup_cycle = 0;

  always @(negedge pclk)
    apb_falls++;

  initial begin
    int waits;
    forever begin
      wait (apb_request);
      @(negedge pclk);
      while (apb_falls < apb_start_edge)
        @(negedge pclk);
      apb_setup_cycle = obs_cycle;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : 32'($urandom);
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waits < 400) begin
        @(posedge pclk);
        waits++;
      end
      if (waits >= 400)
        fail($sformatf("APB transfer to 0x%03h never completed", apb_request_address));
      apb_result = apb_prdata;
      apb_error = apb_pslverr;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_start_edge = 0;
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] result);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (!apb_request);
    result = apb_result;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] result;
    apb_access(1'b1, address, data, result);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_poll(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, int tries);
    bit [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_read(address, data);
      if ((data & mask) == expected && !apb_error)
        return;
    end
  endtask

  // TAP WORDS
  function automatic bit [143:0] random_word(bit center);
    bit [143:0] word = '0;
    for (int k = 0; k < taps; k++) begin
      int re = $urandom_range(400) - 200;
      int im = $urandom_range(400) - 200;
      if (center && k == (taps - 1) / 2)
        re = re + 900;
      word[24 * k +: 24] = {12'(im), 12'(re)};
    end
    return word;
  endfunction

  task automatic stage_word(int context_index, bit branch, bit [143:0] word);
    reg_write(ADDR_TAP_SELECT, {23'b0, branch, 2'b0, 6'(context_index)});
    for (int k = 0; k < taps; k++)
      reg_write(ADDR_TAP_STAGE + 12'(4 * k), {8'b0, word[24 * k +: 24]});
  endtask

  task automatic upload(int context_index, bit branch, bit [31:0] command);
    stage_word(context_index, branch, random_word(!branch));
    reg_write(ADDR_TAP_COMMAND, command);
    reg_poll(ADDR_TAP_COMMAND_STATUS, 32'h1, 32'h0, 60);
  endtask

  task automatic readback(int context_index, bit branch);
    bit [31:0] data;
    reg_write(ADDR_TAP_SELECT, {23'b0, branch, 2'b0, 6'(context_index)});
    reg_write(ADDR_TAP_COMMAND, 32'h2);
    reg_poll(ADDR_TAP_COMMAND_STATUS, 32'h1, 32'h0, 60);
    for (int k = 0; k < taps; k++)
      reg_read(ADDR_TAP_READBACK + 12'(4 * k), data);
  endtask

  // ENGINE
  task automatic kalman_setup(bit init);
    reg_write(ADDR_Q, SETTING_Q);
    reg_write(ADDR_R, SETTING_R);
    reg_write(ADDR_P_INIT, SETTING_P_INIT);
    reg_write(ADDR_S_MIN, SETTING_S_MIN);
    if (init) begin
      reg_write(ADDR_INIT_COMMAND, 32'h100);
      reg_poll(ADDR_KAL_STATUS, 32'h2, 32'h0, 400);
    end
    reg_write(ADDR_KAL_CTRL, 32'h1);
  endtask

  // RESETS
  task automatic wait_domains_up();
    #(60.0);
    reg_poll(ADDR_DOMAIN_STATUS, 32'h3, 32'h0, 40);
  endtask

  task automatic pulse_reset(int which, real length_ns);
    case (which)
      0: rst_obs_n = 1'b0;
      1: rst_kal_n = 1'b0;
      default: rst_apb_n = 1'b0;
    endcase
    #(length_ns);
    case (which)
      0: rst_obs_n = 1'b1;
      1: rst_kal_n = 1'b1;
      default: rst_apb_n = 1'b1;
    endcase
  endtask

  int bin_now = 0;

  // what a domain reset cleared, written again
  task automatic recover(int which);
    wait_domains_up();
    case (which)
      0: begin
        bin_now = $urandom_range(1);
        reg_write(ADDR_TEMP_BIN, 32'(bin_now));
      end
      1: kalman_setup(1'b0);
      default: reg_write(ADDR_IRQ_ENABLE, 32'hF);
    endcase
  endtask

  // COVERAGE PROBES, RELEASE 1.2 TAP MANAGER
  wire       probe_rst              = reference.u_tap_manager.rst;
  wire       probe_announce         = reference.u_tap_manager.announce_taken;
  wire [5:0] probe_announced        = reference.u_tap_manager.announced_context;
  wire [5:0] probe_pending_context  = reference.u_tap_manager.pending_context;
  wire       probe_change_pending   = reference.u_tap_manager.change_pending;
  wire       probe_change_open      = reference.u_tap_manager.change_open;
  wire       probe_swap             = reference.u_tap_manager.flag_swap | reference.u_tap_manager.late_apply;
  wire       probe_late             = reference.u_tap_manager.flag_late;
  wire       probe_prefetch         = reference.u_tap_manager.pick_prefetch;
  wire       probe_upload_request   = reference.u_tap_manager.upload_write_request;
  wire [5:0] probe_upload_context   = reference.u_tap_manager.upload_context;
  wire       probe_engine_offered   = reference.u_tap_manager.engine_offered;
  wire [5:0] probe_engine_context   = reference.u_tap_manager.eng_context;
  wire       probe_accept           = reference.u_tap_manager.accept_engine_taps;
  wire       probe_write_to_pending = reference.u_tap_manager.write_to_pending;
  wire       probe_done_write       = reference.u_tap_manager.done_write;
  wire       probe_done_engine      = reference.u_tap_manager.done_engine;
  wire       probe_engine_stored    = reference.u_tap_manager.done_engine_store;
  wire       probe_bin_write        = reference.u_tap_manager.temp_bin_write;
  wire       probe_readback         = reference.u_tap_manager.readback_valid;
  wire       probe_capture_done     = reference.u_obs_regs.cap_done;
  wire       probe_capture_discard  = reference.u_obs_regs.cap_discard;
  wire [1:0] probe_engine_banks     = reference.cap_owner;

  int     upload_at_offset [0:LEAD];      // upload to the pending context, first offered k cycles after the announcement
  int     engine_at_offset [0:LEAD];      // engine word, likewise
  int     upload_lost = 0;                // offered in the cycle of the prefetch of its own context
  int     engine_lost = 0;
  int     upload_before_swap = 0;         // landed in the shadow in the cycle before the swap
  int     engine_before_swap = 0;
  int     landed_at_swap = 0;             // landed in the swap cycle itself
  int     bin_steady = 0;
  int     bin_held = 0;
  int     late_flags = 0;
  int     swaps = 0;
  int     swaps_at_lead = 0;              // swaps LEAD cycles after their announcement, as the offsets assume
  int     words_stored = 0;
  int     words_dropped = 0;
  int     readbacks = 0;
  int     captures = 0;
  int     discards = 0;
  int     obs_resets = 0;
  int     obs_resets_pending = 0;
  int     kal_resets = 0;
  int     kal_resets_bank = 0;
  int     kal_resets_pending = 0;
  int     apb_resets = 0;
  int     apb_resets_access = 0;
  int     apb_resets_pending = 0;

  longint announce_cycle = -NEVER;
  bit [5:0] announce_context = '0;
  bit     window_open = 1'b0;
  bit     upload_request_before = 1'b0;
  bit     engine_offered_before = 1'b0;
  longint upload_land = -NEVER;
  longint engine_land = -NEVER;
  longint upload_offer_cycle = -NEVER;    // last first-offered cycle of an upload
  int     upload_offset_seen = -1;        // its offset from the announcement, -1 outside a window
  longint engine_arrivals = 0;
  longint engine_arrival_cycle [$];
  int     engine_offset_seen = -1;

  always @(posedge clk_obs) begin
    longint c;
    longint k;
    c = obs_cycle;
    if (probe_rst === 1'b1) begin
      window_open = 1'b0;
    end else begin
      if (probe_announce === 1'b1) begin
        announce_cycle = c;
        announce_context = probe_announced;
        window_open = 1'b1;
      end
      k = c - announce_cycle;

      // first cycle in which a write is offered to the arbiter
      if (probe_upload_request === 1'b1 && !upload_request_before) begin
        upload_offer_cycle = c;
        upload_offset_seen = -1;
        if (window_open && probe_upload_context == announce_context && k <= LEAD) begin
          upload_at_offset[k]++;
          upload_offset_seen = int'(k);
        end
      end
      if (probe_engine_offered === 1'b1 && !engine_offered_before) begin
        engine_arrivals++;
        engine_arrival_cycle.push_back(c);
        if (engine_arrival_cycle.size() > 8)
          void'(engine_arrival_cycle.pop_front());
        engine_offset_seen = -1;
        if (probe_accept === 1'b1 && window_open && probe_engine_context == announce_context && k <= LEAD) begin
          engine_at_offset[k]++;
          engine_offset_seen = int'(k);
        end
      end

      // writes that wait behind the prefetch of their own context
      if (probe_prefetch === 1'b1) begin
        if (probe_upload_request === 1'b1 && probe_upload_context == probe_pending_context)
          upload_lost++;
        if (probe_engine_offered === 1'b1 && probe_accept === 1'b1 && probe_engine_context == probe_pending_context)
          engine_lost++;
      end

      // landings in the shadow against the swap
      if (probe_write_to_pending === 1'b1) begin
        if (probe_done_write === 1'b1)
          upload_land = c;
        if (probe_engine_stored === 1'b1)
          engine_land = c;
      end
      if (probe_swap === 1'b1) begin
        swaps++;
        if (window_open && c - announce_cycle == LEAD)
          swaps_at_lead++;
        if (probe_write_to_pending === 1'b1)
          landed_at_swap++;
        if (upload_land == c - 1)
          upload_before_swap++;
        if (engine_land == c - 1)
          engine_before_swap++;
        window_open = 1'b0;
      end

      if (probe_bin_write === 1'b1) begin
        if (probe_change_open === 1'b1)
          bin_held++;
        else
          bin_steady++;
      end
      if (probe_late === 1'b1)
        late_flags++;
      if (probe_engine_stored === 1'b1)
        words_stored++;
      if (probe_done_engine === 1'b1 && probe_engine_stored !== 1'b1)
        words_dropped++;
      if (probe_readback === 1'b1)
        readbacks++;
      if (probe_capture_done === 1'b1)
        captures++;
      if (probe_capture_discard === 1'b1)
        discards++;
    end
    upload_request_before = probe_upload_request === 1'b1;
    engine_offered_before = probe_engine_offered === 1'b1;
  end

  always @(negedge rst_obs_n) begin
    obs_resets++;
    if (probe_change_pending === 1'b1)
      obs_resets_pending++;
  end

  always @(negedge rst_kal_n) begin
    kal_resets++;
    if (probe_engine_banks !== 2'b00 && !$isunknown(probe_engine_banks))
      kal_resets_bank++;
    if (probe_change_pending === 1'b1)
      kal_resets_pending++;
  end

  always @(negedge rst_apb_n) begin
    apb_resets++;
    if (apb_psel)
      apb_resets_access++;
    if (probe_change_pending === 1'b1)
      apb_resets_pending++;
  end

  // BRING-UP
  task automatic bring_up();
    bit [31:0] data;
    rst_obs_n = 1'b0;
    rst_kal_n = 1'b0;
    rst_apb_n = 1'b0;
    #(RESET_NS + 50.0 + $urandom_range(100));
    rst_obs_n = 1'b1;
    rst_kal_n = 1'b1;
    rst_apb_n = 1'b1;
    wait_domains_up();
    reg_read(ADDR_CONFIG, data);
    taps = int'(data[3:0]);
    if (taps < 3 || taps > 6) begin
      fail($sformatf("CONFIG gives TAPS = %0d", taps));
      taps = 6;
    end
    reg_write(ADDR_IRQ_ENABLE, 32'hF);

    // a set in every context that the pins and TEMP_BIN can select, so no output is unknown
    for (int bin = 0; bin < 2; bin++)
      for (int gain = 0; gain < GAINS; gain++) begin
        upload(16 * bin + gain, 1'b0, 32'h1);
        upload(16 * bin + gain, 1'b1, 32'h1);
      end
    kalman_setup(1'b1);
  endtask

  function automatic int other_gain(int gain);
    return (gain + 1 + $urandom_range(GAINS - 2)) % GAINS;
  endfunction

  // DIRECTED: ENGINE WORDS INTO THE PENDING CONTEXT
  // A bank is captured at context C, then the active set moves to another gain. The next word's
  // arrival is predicted from the last two, and C is announced k cycles before it and flagged
  // exactly LEAD cycles after the announcement, with k stepping through 0 to LEAD. After each
  // flag the set moves away from C again.
  function automatic int least_covered(ref int hits [0:LEAD]);
    int best = 0;
    for (int k = 1; k <= LEAD; k++)
      if (hits[k] < hits[best])
        best = k;
    return best;
  endfunction

  task automatic engine_sweep();
    int     own_gain = pin_gain;
    int     away_gain = other_gain(own_gain);
    int     target;
    int     period;
    int     announce_delay;
    longint predicted;
    longint start;
    longint seen;
    longint last_arrival;
    longint stop_cycle;
    note($sformatf("engine words against announcements of context %0d", 16 * bin_now + own_gain));
    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
    queue_bank();
    wait (pair_queue.size() == 0);
    wait_obs(4);
    schedule_change(obs_cycle + 4, away_gain, LEAD);
    wait_until(window_flag + 2);

    announce_delay = 1;
    seen = engine_arrivals;
    stop_cycle = obs_cycle + longint'(40_000.0 / obs_period);
    while (obs_cycle < stop_cycle) begin
      wait (engine_arrivals > seen || obs_cycle >= stop_cycle);
      if (obs_cycle >= stop_cycle)
        break;
      seen = engine_arrivals;
      if (engine_arrival_cycle.size() < 2)
        continue;
      last_arrival = engine_arrival_cycle[engine_arrival_cycle.size() - 1];
      period = int'(last_arrival - engine_arrival_cycle[engine_arrival_cycle.size() - 2]);
      if (period < 3 * LEAD || period > 400)
        continue;
      target = least_covered(engine_at_offset);
      predicted = last_arrival + period;
      start = predicted - target - announce_delay;
      if (start <= obs_cycle + 2)
        continue;
      schedule_change(start, own_gain, LEAD);
      schedule_change(start + LEAD + 1, away_gain, LEAD);

      // the first announcement also gives the delay from the pins to the tap manager
      wait_until(start + 4);
      if (announce_cycle >= start && announce_cycle <= start + 3)
        announce_delay = int'(announce_cycle - start);
    end
    wait_until(window_flag + 2);
  endtask

  // DIRECTED: UPLOADS INTO THE PENDING CONTEXT
  // The TAP_COMMAND write is held to a chosen pclk edge and the announcement is placed k cycles
  // before the upload is expected at the arbiter. The delay from the setup phase to the arbiter
  // is learned from each attempt, since the register crossing moves it by a cycle or so.
  task automatic upload_sweep();
    int     latency = 30;
    int     announce_delay = 1;
    int     target;
    int     gain;
    int     periods;
    int     misses [0:LEAD];
    longint first_edge;
    longint setup_estimate;
    longint start;
    longint command_setup;
    bit     branch;
    real    ratio = apb_period / obs_period;
    note("uploads against announcements");
    for (int k = 0; k <= LEAD; k++)
      misses[k] = 0;
    for (int attempt = 0; attempt < 8 * (LEAD + 1); attempt++) begin
      target = -1;
      for (int k = 0; k <= LEAD && target < 0; k++)
        if (upload_at_offset[k] < 2 && misses[k] < 6)
          target = k;
      if (target < 0)
        break;

      // stage a fresh word for the next gain of the bin
      gain = other_gain(pin_gain);
      branch = 1'($urandom_range(1));
      stage_word(16 * bin_now + gain, branch, random_word(!branch));

      // the setup phase's cycle, from the time of the chosen pclk edge
      @(negedge pclk);
      first_edge = apb_falls;
      periods = 1;
      while (longint'(periods * ratio) + latency - target - announce_delay <= 3)
        periods++;
      setup_estimate = obs_cycle + longint'($floor(($realtime + periods * apb_period - obs_fall_time) / obs_period));
      start = setup_estimate + latency - target - announce_delay;
      schedule_change(start, gain, LEAD);
      apb_start_edge = first_edge + periods;
      reg_write(ADDR_TAP_COMMAND, 32'h1);
      command_setup = apb_setup_cycle;
      reg_poll(ADDR_TAP_COMMAND_STATUS, 32'h1, 32'h0, 60);
      wait_until(start + LEAD + 4);
      if (announce_cycle >= start && announce_cycle <= start + 3)
        announce_delay = int'(announce_cycle - start);
      if (upload_offer_cycle > command_setup && upload_offer_cycle < command_setup + 200)
        latency = int'(upload_offer_cycle - command_setup);
      if (upload_offset_seen != target)
        misses[target]++;

    end
  endtask

  // DIRECTED: TEMP_BIN WRITES
  // One with no change open, one held behind a pending change, and one in the window of a
  // change whose flag comes while the write crosses to clk_obs.
  task automatic bin_writes();
    note("TEMP_BIN writes against changes");
    wait_until(window_flag + 1);
    bin_now = 1 - bin_now;
    reg_write(ADDR_TEMP_BIN, 32'(bin_now));
    wait_obs(60);
    for (int i = 0; i < 6; i++) begin
      schedule_change(obs_cycle + 2, other_gain(pin_gain), LEAD + $urandom_range(40));
      wait_obs($urandom_range(LEAD));
      bin_now = 1 - bin_now;
      reg_write(ADDR_TEMP_BIN, 32'(bin_now));
      wait_until(window_flag + 2 + $urandom_range(40));
    end
  endtask

  // RANDOM TRAFFIC
  task automatic random_gain();
    int     gain = other_gain(pin_gain);
    int     lead;
    int     choice = $urandom_range(99);
    if (obs_cycle < window_flag && choice < 30) begin
      // announcement changed again before its flag
      schedule_change(obs_cycle + 2 + $urandom_range(10), gain, -1);
      return;
    end
    wait_until(window_flag + 1);
    if (choice < 15)
      lead = $urandom_range(2);                    // late, the prefetch takes two cycles
    else if (choice < 20)
      lead = -1;                                   // announcement, flag comes with a later change
    else
      lead = LEAD + $urandom_range(60);
    if (choice >= 95) begin
      flag_at[obs_cycle + 3] = 1'b1;               // flag with no change pending
      return;
    end
    schedule_change(obs_cycle + 2, gain, lead);
    if (lead < 0)
      window_flag = obs_cycle;
  endtask

  task automatic random_operation();
    bit [31:0] data;
    int        context_index;
    case ($urandom_range(11))
      0, 1: random_gain();
      2: begin
        bin_now = $urandom_range(1);
        reg_write(ADDR_TEMP_BIN, 32'(bin_now));
      end
      3, 4: begin
        // upload to the active, the pending or any context, sometimes with a readback
        context_index = 16 * bin_now + (($urandom_range(2) == 0) ? $urandom_range(GAINS - 1) : pin_gain);
        upload(context_index, 1'($urandom_range(1)), ($urandom_range(3) == 0) ? 32'h3 : 32'h1);
      end
      5: readback(16 * $urandom_range(1) + $urandom_range(GAINS - 1), 1'($urandom_range(1)));
      6: begin
        case ($urandom_range(7))
          0: reg_read(ADDR_TAP_STATUS, data);
          1: reg_read(ADDR_CAPTURE_STATUS, data);
          2: reg_read(ADDR_ENGINE_WORD_COUNT, data);
          3: reg_read(ADDR_IRQ_STATUS, data);
          4: reg_read(ADDR_UPDATE_COUNT, data);
          5: reg_read(ADDR_KAL_STATUS, data);
          6: reg_read(12'($urandom_range(12'h2FF)) & 12'hFFC, data);
          default: reg_read(12'($urandom_range(12'hFFF)), data);
        endcase
      end
      7: begin
        reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
        if ($urandom_range(1))
          queue_bank();
      end
      8: begin
        case ($urandom_range(5))
          0: reg_write(ADDR_OBS_CTRL, {30'b0, 1'($urandom_range(1)), 1'($urandom_range(3) != 0)});
          1: reg_write(ADDR_IRQ_STATUS, 32'hF);
          2: reg_write(ADDR_TAP_STATUS, 32'h1_0000);
          3: begin
            reg_write(ADDR_STATE_COMMAND, 32'(16 * bin_now + pin_gain));
            reg_poll(ADDR_KAL_STATUS, 32'h4, 32'h0, 400);
            for (int i = 0; i < 9; i++)
              reg_read(ADDR_STATE_READ + 12'(4 * i), data);
          end
          4: reg_write(ADDR_INIT_COMMAND, 32'(16 * $urandom_range(1) + $urandom_range(GAINS - 1)));
          default: reg_write(ADDR_DISCARD_COUNT, 32'h0);
        endcase
      end
      9: begin
        valid_rate = ($urandom_range(3) == 0) ? 50 + $urandom_range(50) : 100;
        ref_rate = ($urandom_range(3) == 0) ? 90 : 100;
      end
      default: wait_obs($urandom_range(300));
    endcase
  endtask

  // RESETS AT RANDOM TIMES
  // Each reset is asserted at a random point of a pending change, of a bank or of an access.
  task automatic reset_during_change(int which);
    int lead = LEAD + $urandom_range(60);
    wait_until(window_flag + 1);
    schedule_change(obs_cycle + 2, other_gain(pin_gain), lead);
    wait_obs(4 + $urandom_range(lead - 8));
    pulse_reset(which, RESET_NS + $urandom_range(80));
    recover(which);
  endtask

  task automatic reset_during_bank();
    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
    queue_bank();
    wait (pair_queue.size() == 0);
    #(500.0 + $urandom_range(20_000));
    pulse_reset(1, RESET_NS + $urandom_range(80));
    recover(1);
  endtask

  task automatic reset_during_access();
    bit [31:0] data;
    fork
      reg_read(($urandom_range(1) == 0) ? ADDR_TAP_STATUS : ADDR_UPDATE_COUNT, data);
      begin
        wait (apb_psel);
        #($urandom_range(30));
        pulse_reset(2, RESET_NS + $urandom_range(80));
      end
    join
    recover(2);
  endtask

  task automatic reset_anywhere();
    int which = $urandom_range(2);
    #($urandom_range(2000));
    pulse_reset(which, RESET_NS + $urandom_range(80));
    recover(which);
  endtask

  // REPORT
  function automatic string offsets_text(ref int hits [0:LEAD]);
    string text = "";
    for (int k = 0; k <= LEAD; k++)
      text = {text, $sformatf(" %0d", hits[k])};
    return text;
  endfunction

  function automatic void require(string name, int count);
    if (count == 0)
      fail($sformatf("coverage: no %s", name));
  endfunction

  task automatic report();
    $display("coverage upload to the pending context, first offered k = 0..%0d cycles after the announcement:%s",
             LEAD, offsets_text(upload_at_offset));
    $display("coverage engine word to the pending context, first offered k = 0..%0d cycles after the announcement:%s",
             LEAD, offsets_text(engine_at_offset));
    $display("coverage write that lost arbitration to the prefetch of its own context: upload %0d, engine %0d",
             upload_lost, engine_lost);
    $display("coverage write landed in the shadow in the cycle before the swap: upload %0d, engine %0d; in the swap cycle %0d",
             upload_before_swap, engine_before_swap, landed_at_swap);
    $display("coverage TEMP_BIN writes: no change open %0d, held behind a change %0d", bin_steady, bin_held);
    $display("coverage swaps %0d (%0d of them %0d cycles after the announcement), late flags %0d, engine words stored %0d, dropped %0d, readbacks %0d", swaps, swaps_at_lead, LEAD,
             late_flags, words_stored, words_dropped, readbacks);
    $display("coverage captures %0d, discarded %0d", captures, discards);
    $display("coverage rst_obs_n %0d (during a change %0d), rst_kal_n %0d (engine holding a bank %0d, during a change %0d), rst_apb_n %0d (during an access %0d, during a change %0d)",
             obs_resets, obs_resets_pending, kal_resets, kal_resets_bank, kal_resets_pending, apb_resets,
             apb_resets_access, apb_resets_pending);
    for (int k = 0; k <= LEAD; k++) begin
      require($sformatf("upload to the pending context at offset %0d", k), upload_at_offset[k]);
      require($sformatf("engine word to the pending context at offset %0d", k), engine_at_offset[k]);
    end
    require("upload that lost arbitration to the prefetch of its context", upload_lost);
    require("engine word that lost arbitration to the prefetch of its context", engine_lost);
    require("upload landed in the cycle before the swap", upload_before_swap);
    require("engine word landed in the cycle before the swap", engine_before_swap);
    require("write landed in the swap cycle", landed_at_swap);
    require("TEMP_BIN write with no change open", bin_steady);
    require("TEMP_BIN write held behind a change", bin_held);
    require($sformatf("swap %0d cycles after its announcement", LEAD), swaps_at_lead);
    require("late flag", late_flags);
    require("engine word dropped", words_dropped);
    require("readback", readbacks);
    require("capture", captures);
    require("discarded capture", discards);
    require("rst_obs_n during a change", obs_resets_pending);
    require("rst_kal_n while the engine holds a bank", kal_resets_bank);
    require("rst_kal_n during a change", kal_resets_pending);
    require("rst_apb_n during an access", apb_resets_access);
    require("rst_apb_n during a change", apb_resets_pending);
    if (unknown_outputs > 0)
      fail($sformatf("release 1.2 gives unknown eq_i or eq_q with eq_valid high in %0d cycles", unknown_outputs));
  endtask

  // MAIN
  initial begin
    real started;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", obs_period))
      obs_period = 0.833;
    void'($urandom(seed));
    for (int k = 0; k <= LEAD; k++) begin
      upload_at_offset[k] = 0;
      engine_at_offset[k] = 0;
    end
    $display("lockstep seed %0d clk_obs %0.4f ns", seed, obs_period);
    start_clocks();
    fork
      begin
        #(1_500_000.0);
        fail("watchdog: run exceeded 1.5 ms of simulated time");
        $display("BENCH FAIL lockstep seed %0d", seed);
        $finish;
      end
    join_none

    started = $realtime;
    bring_up();
    wait_obs(50);
    unknown_watch = 1'b1;
    pin_gain = obs_gain;
    engine_sweep();
    upload_sweep();
    bin_writes();

    // a flag with no change pending inside the capture discards it, and it restarts on random pairs
    note("capture discarded by a flag, engine words refused, then random traffic");
    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
    queue_bank();
    wait_until(window_flag + 1);
    flag_at[obs_cycle + 20 + $urandom_range(200)] = 1'b1;
    wait (pair_queue.size() == 0);
    #(1000.0);
    reg_write(ADDR_OBS_CTRL, 32'h0);
    #(1000.0 + $urandom_range(1000));
    reg_write(ADDR_OBS_CTRL, 32'h1);
    for (int i = 0; i < 150; i++)
      random_operation();

    note("resets");
    valid_rate = 100;
    ref_rate = 100;
    for (int which = 0; which < 3; which++)
      reset_during_change(which);
    reset_during_bank();
    reset_during_access();
    for (int i = 0; i < 3; i++)
      reset_anywhere();
    reg_write(ADDR_OBS_CTRL, 32'h1);
    for (int i = 0; i < 40; i++)
      random_operation();

    // settle, then read every counter so that the last states meet at prdata too
    wait_until(window_flag + 2);
    wait_obs(200);
    for (int i = 0; i < 64; i++) begin
      bit [31:0] data;
      reg_read(12'(4 * i), data);
      reg_read(12'h100 + 12'(4 * i), data);
      reg_read(12'h200 + 12'(4 * i), data);
    end

    report();
    $display("lockstep seed %0d: compared %0d clk_obs, %0d clk_kal and %0d pclk edges, %0d mismatches, simulated %0.1f us",
             seed, obs_edges, kal_edges, apb_edges, mismatches, ($realtime - started) / 1000.0);
    if (mismatches > 0)
      fail($sformatf("%0d edges with outputs that differ", mismatches));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL lockstep seed %0d", seed);
    end
    $finish;
  end

endmodule
