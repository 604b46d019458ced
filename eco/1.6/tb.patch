--- a/tb/orxeq_tb.sv
+++ b/tb/orxeq_tb.sv
@@ -2011,8 +2011,8 @@
     bring_up();
 
     // reset values
-    // CONFIG[7:4] REVISION reads 1 from release 1.5
-    reg_expect(ADDR_CONFIG, 32'(taps) + 32'h10, 32'hFFFF_FFFF, "CONFIG");
+    // CONFIG[7:4] REVISION reads 2 from release 1.6
+    reg_expect(ADDR_CONFIG, 32'(taps) + 32'h20, 32'hFFFF_FFFF, "CONFIG");
     reg_expect(ADDR_DOMAIN_STATUS, 32'h0, 32'hFFFF_FFFF, "DOMAIN_STATUS");
     check_reset_values(1'b1, 1'b1, 1'b1, "reset value");
     reg_expect(ADDR_CAPTURE_STATUS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_STATUS reset value");
@@ -3978,7 +3978,7 @@
   // included, and then accepts either edge. irq follows the enabled bits one pclk cycle later. The bench logs the
   // rising edges of the three clocks and the edges of irq, and numbers pclk edges from the start of the log.
   localparam bit [31:0] DOMAIN_RESET   = 32'h10;
-  localparam bit [31:0] REVISION       = 32'h1;
+  localparam bit [31:0] REVISION       = 32'h2;
   localparam real       EDGE_CLOSE_NS  = 0.020;
   localparam real       SAME_NS        = 0.0005;
   localparam int        CLOCK_PCLK     = 0;
@@ -4918,6 +4918,463 @@
     end
   endtask
 
+  // GAIN AT THE RELEASE OF THE CLK_OBS RESET
+  // obs_gain moves on with the sample of edge R (the fourth rising clk_obs edge after rst_obs_n rises, the last
+  // at which the reset acts), of the edge before it or of the edge after it, and is flagged 40 cycles later. The
+  // release may load either gain, but the new one must be in force from the flagged sample on.
+  localparam int RELEASE_FLAG_LEAD = 40;
+
+  task automatic release_gain_case(int shift, string what);
+    bit [31:0] data;
+    int     old_gain;
+    int     new_gain;
+    int     release_epoch;
+    longint change_cycle;
+    longint flag_cycle;
+    longint rise_cycle;
+    old_gain = gain_now;
+    new_gain = (old_gain + 1 + $urandom_range(6)) % 8;
+    wait_obs(40 + $urandom_range(40));
+    rst_obs_n = 1'b0;
+    wait_ns(120.0);
+
+    // release clear of any edge
+    @(posedge clk_obs);
+    #(obs_period / 4.0);
+    rst_obs_n = 1'b1;
+    @(posedge clk_obs);
+    @(posedge clk_obs);
+    #(obs_period / 4.0);
+
+    // second falling edge on drives the sample of R
+    change_cycle = obs_cycle + 2 + shift;
+    flag_cycle = change_cycle + RELEASE_FLAG_LEAD;
+    gain_at.push_back(change_cycle);
+    gain_value.push_back(4'(new_gain));
+    flag_at.push_back(flag_cycle);
+
+    // either gain at the release, the new one from the flag
+    rise_cycle = obs_reset_rise[obs_reset_rise.size() - 1];
+    release_epoch = epoch_set.size() - 1;
+    if (epoch_start[release_epoch] != rise_cycle + 2)
+      fail($sformatf("%s: the release of rst_obs_n left no tap set epoch", what));
+    epoch_skip[release_epoch] = 1'b1;
+    epoch_deadline[release_epoch] = FOREVER;
+    epoch_latest[release_epoch] = flag_cycle;
+    void'(add_epoch(context_set(new_gain), rise_cycle + 2, flag_cycle, FOREVER, 1'b0));
+
+    wait (obs_cycle > flag_cycle + 60);
+    reg_read(ADDR_TAP_STATUS, data);
+    note($sformatf("%s: gain %0d to %0d, active_context %0d after the flag", what, old_gain, new_gain, data[5:0]));
+    expect_tap_status(what);
+    reg_expect(ADDR_TAP_STATUS, 32'h0, 32'h1_0000, {what, ": no tap_late"});
+  endtask
+
+  task automatic run_gain_at_release();
+    int shifts [6] = '{0, -1, 1, 0, 1, -1};
+    valid_rate = 100;
+    pin_gain = 4'($urandom_range(7));
+    bring_up();
+    upload_contexts(0, 7, 0);
+    wait_obs(100);
+
+    // every set in bin 0, which TEMP_BIN reads after the reset
+    auto_epochs = 1'b0;
+    foreach (shifts[i])
+      release_gain_case(shifts[i], $sformatf("gain change %0d cycles from edge R of rst_obs_n", shifts[i]));
+    auto_epochs = 1'b1;
+    wait_obs(LAG + 100);
+  endtask
+
+  // INIT COMMAND MET BY THE CLK_KAL RESET
+  // rst_kal_n falls a whole number of clk_kal cycles after the first clk_kal edge behind the INIT_COMMAND write
+  // that sets every context. pclk is exactly eight clk_kal cycles, so the init keeps its place against that edge
+  // from point to point, and the step of 11 cycles brings the reset to the next of a context's three state words.
+  localparam int INIT_POINTS       = 12;
+  localparam int INIT_FIRST_CYCLES = 28;
+  localparam int INIT_STEP_CYCLES  = 11;
+  localparam int CONTEXTS          = 64;
+  bit [31:0] init_old [2] = '{32'h3C23_D70A, 32'h3CA3_D70A};   // 0.01, 0.02
+  bit [31:0] init_new [2] = '{32'h3F00_0000, 32'h3FC0_0000};   // 0.5, 1.5
+
+  function automatic bit [287:0] diagonal_state(bit [31:0] p);
+    return {p, 32'h0, p, 64'h0, p, 96'h0};
+  endfunction
+
+  function automatic string state_text(bit [287:0] state);
+    string names [9] = '{"g", "phi", "tau", "P00", "P01", "P02", "P11", "P12", "P22"};
+    string text = $sformatf("%s 0x%08h", names[0], state_word(state, 0));
+    for (int i = 1; i < 9; i++)
+      text = {text, $sformatf(" %s 0x%08h", names[i], state_word(state, i))};
+    return text;
+  endfunction
+
+  // 1 for the initialized state, 0 for the old one, -1 for neither
+  task automatic init_outcome(int context_index, bit [31:0] old_p_init, bit [31:0] new_p_init, string what,
+                              output int outcome);
+    bit [287:0] state;
+    read_state(context_index, state);
+    if (state == diagonal_state(new_p_init)) begin
+      outcome = 1;
+    end else if (state == diagonal_state(old_p_init)) begin
+      outcome = 0;
+    end else begin
+      outcome = -1;
+      fail($sformatf("%s: context %0d holds %s, neither P = 0x%08h I nor 0x%08h I", what, context_index,
+                     state_text(state), old_p_init, new_p_init));
+    end
+  endtask
+
+  task automatic init_point(int point, bit [31:0] settings [4]);
+    int        cycles;
+    bit [31:0] old_p_init;
+    bit [31:0] new_p_init;
+    string     what;
+    int        outcome;
+    int        low;
+    int        high;
+    int        middle;
+    int        broken;
+    int        initialized;
+    int        seen [int];
+    cycles = INIT_FIRST_CYCLES + INIT_STEP_CYCLES * point;
+    old_p_init = init_old[point % 2];
+    new_p_init = init_new[point % 2];
+    what = $sformatf("rst_kal_n %0d clk_kal cycles into INIT_COMMAND 0x100, P_INIT 0x%08h over 0x%08h", cycles,
+                     new_p_init, old_p_init);
+
+    // old state, then the init met
+    reg_write(ADDR_Q, settings[0]);
+    reg_write(ADDR_R, settings[1]);
+    reg_write(ADDR_P_INIT, old_p_init);
+    reg_write(ADDR_S_MIN, settings[3]);
+    reg_write(ADDR_INIT_COMMAND, 32'h100);
+    reg_poll(ADDR_KAL_STATUS, 32'h2, 32'h0, 400, {what, ": first init"});
+    reg_write(ADDR_P_INIT, new_p_init);
+    reg_write(ADDR_INIT_COMMAND, 32'h100);
+    @(posedge clk_kal);
+    wait_ns(cycles * kal_period + kal_period / 2.0);
+    rst_kal_n = 1'b0;
+    wait_ns(110.0);
+    rst_kal_n = 1'b1;
+    wait_domains_up();
+
+    // The init runs up from context 0, so a search finds where it stopped and the contexts on either side are
+    // read as well. Every fourth point reads all 64.
+    seen.delete();
+    broken = 0;
+    initialized = 0;
+    if (point % 4 == 0) begin
+      for (int c = 0; c < CONTEXTS; c++) begin
+        init_outcome(c, old_p_init, new_p_init, what, outcome);
+        seen[c] = outcome;
+      end
+    end else begin
+      low = 0;
+      high = CONTEXTS;
+      while (low < high) begin
+        middle = (low + high) / 2;
+        init_outcome(middle, old_p_init, new_p_init, what, outcome);
+        seen[middle] = outcome;
+        if (outcome < 0)
+          break;
+        if (outcome == 1)
+          low = middle + 1;
+        else
+          high = middle;
+      end
+      for (int c = low - 1; c <= low + 1; c++)
+        if (c >= 0 && c < CONTEXTS && !seen.exists(c)) begin
+          init_outcome(c, old_p_init, new_p_init, what, outcome);
+          seen[c] = outcome;
+        end
+    end
+    foreach (seen[c])
+      if (seen[c] < 0)
+        broken++;
+      else if (seen[c] == 1 && c + 1 > initialized)
+        initialized = c + 1;
+    note($sformatf("%s: %0d contexts read, initialized up to context %0d, %0d neither old nor new", what,
+                   seen.size(), initialized - 1, broken));
+  endtask
+
+  // reset a given number of clk_kal cycles after rd_ready, state read back as a count of whole updates
+  task automatic store_probe(int context_index, bit [31:0] settings [4], int cycles, output int stored);
+    bit [287:0] state;
+    kalman_setup(settings[0], settings[1], settings[2], settings[3], context_index);
+    reg_write(ADDR_KAL_CTRL, 32'h1);
+    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
+    queue_pairs(0, 256);
+    wait (pair_queue.size() == 0);
+
+    // rd_ready: the grant at the third clk_obs edge after the last pair's, then four clk_kal edges
+    repeat (4)
+      @(posedge clk_obs);
+    repeat (4)
+      @(posedge clk_kal);
+    wait_ns(cycles * kal_period + kal_period / 2.0);
+    rst_kal_n = 1'b0;
+    wait_ns(110.0);
+    rst_kal_n = 1'b1;
+    wait_domains_up();
+    read_state(context_index, state);
+    stored = -1;
+    foreach (step_state[k])
+      if (step_state[k] == state)
+        stored = k;
+    if (stored < 0)
+      fail($sformatf("rst_kal_n %0d clk_kal cycles after rd_ready: context %0d holds %s, no whole update",
+                     cycles, context_index, state_text(state)));
+  endtask
+
+  task automatic run_init_during_reset();
+    bit [31:0] settings [4];
+    int        context_index;
+    int        stored;
+    int        low;
+    int        high;
+    int        middle;
+    int        probed [int];
+    valid_rate = 100;
+    pin_gain = 4'($urandom_range(3));
+    bring_up();
+    upload_contexts(0, 7, 0);
+    prepare_engine(settings, context_index);
+    for (int point = 0; point < INIT_POINTS; point++)
+      init_point(point, settings);
+
+    // UPDATE STORE
+    // The search finds the first reset offset from rd_ready that leaves two stored updates, and the offsets around
+    // it meet the second update's store at each word. Engine words are refused, so the filter keeps its set.
+    model_bank(case_state(0), 0, settings[0], settings[1], settings[3]);
+    if (step_state.size() < 3)
+      fail("the engine case stores fewer than two updates");
+    reg_write(ADDR_OBS_CTRL, 32'h0);
+    move_to(context_index, 40);
+    low = 0;
+    high = 1400;
+    while (low < high) begin
+      middle = (low + high) / 2;
+      store_probe(context_index, settings, middle, stored);
+      probed[middle] = stored;
+      if (stored < 0 || stored >= 2)
+        high = middle;
+      else
+        low = middle + 1;
+    end
+    for (int cycles = low - 2; cycles <= low + 4; cycles++)
+      if (!probed.exists(cycles)) begin
+        store_probe(context_index, settings, cycles, stored);
+        probed[cycles] = stored;
+      end
+    if (!probed.exists(low - 1) || probed[low - 1] < 0 || probed[low - 1] >= 2 || probed[low] == 0
+        || probed[low] == 1)
+      fail($sformatf("no reset offset from rd_ready up to 1400 cycles meets the second update's store (%0d)", low));
+    else
+      note($sformatf("second update stored from rst_kal_n %0d clk_kal cycles after rd_ready on", low));
+    reg_write(ADDR_OBS_CTRL, 32'h1);
+  endtask
+
+  // CAP_CONTINUOUS SET AND CLEARED WITH NO PAIR
+  // With both valids low no pair can be taken, so cap_continuous set and cleared again starts no capture. The
+  // reference is zero, so that a bank filled in error costs the engine only 320 cycles.
+  real continuous_hold_ns [4] = '{0.0, 40.0, 150.0, 300.0};
+
+  task automatic continuous_quiet(real hold_ns);
+    bit [31:0] banks;
+    string     what;
+    what = $sformatf("cap_continuous cleared %0.0f ns after it was set, valids low", hold_ns);
+    valid_rate = 0;
+    ref_rate = 0;
+    wait_obs(20);
+    reg_write(ADDR_CAPTURE_COUNT, 32'h0);
+    reg_read(ADDR_BANK_COUNT, banks);
+    reg_expect(ADDR_CAPTURE_STATUS, 32'h0, 32'h7, {what, ": CAPTURE_STATUS before"});
+    reg_write(ADDR_OBS_CTRL, 32'h2);
+    wait_ns(hold_ns);
+    reg_write(ADDR_OBS_CTRL, 32'h0);
+    reg_expect(ADDR_CAPTURE_STATUS, 32'h0, 32'h1, {what, ": cap_busy after the clear"});
+    wait_obs(200);
+    reg_expect(ADDR_CAPTURE_STATUS, 32'h0, 32'h1, {what, ": cap_busy 200 samples after the clear"});
+
+    // pairs that no capture takes
+    valid_rate = 100;
+    ref_rate = 100;
+    wait_obs(600);
+    valid_rate = 0;
+    ref_rate = 0;
+    wait_obs(20);
+    reg_expect(ADDR_CAPTURE_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": CAPTURE_COUNT after 600 valid pairs"});
+    reg_expect(ADDR_CAPTURE_STATUS, 32'h0, 32'h7, {what, ": CAPTURE_STATUS after 600 valid pairs"});
+    wait_ns(1000.0);
+    reg_expect(ADDR_BANK_COUNT, banks, 32'hFFFF_FFFF, {what, ": BANK_COUNT"});
+    reg_expect(ADDR_KAL_STATUS, 32'h0, 32'h1, {what, ": KAL_STATUS bank in progress"});
+  endtask
+
+  task automatic run_continuous_withdrawn();
+    bit [31:0] settings [4];
+    bit [31:0] banks;
+    int        context_index;
+    valid_rate = 100;
+    pin_gain = 4'($urandom_range(3));
+    bring_up();
+    upload_contexts(0, 3, 0);
+    prepare_engine(settings, context_index);
+    kalman_setup(settings[0], settings[1], settings[2], settings[3], 32'h100);
+    reg_write(ADDR_KAL_CTRL, 32'h1);
+    ref_zero = 1'b1;
+    foreach (continuous_hold_ns[i])
+      continuous_quiet(continuous_hold_ns[i]);
+
+    // triggered capture
+    reg_write(ADDR_CAPTURE_COUNT, 32'h0);
+    reg_read(ADDR_BANK_COUNT, banks);
+    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
+    reg_expect(ADDR_CAPTURE_STATUS, 32'h1, 32'h1, "cap_busy with a trigger pending");
+    valid_rate = 100;
+    ref_rate = 100;
+    wait_obs(400);
+    ref_rate = 0;
+    wait_obs(20);
+    reg_expect(ADDR_CAPTURE_COUNT, 32'h1, 32'hFFFF_FFFF, "CAPTURE_COUNT after a trigger");
+    reg_expect(ADDR_CAPTURE_STATUS, 32'h0, 32'h1, "cap_busy after the triggered capture");
+    wait_ns(1000.0);
+    reg_expect(ADDR_BANK_COUNT, banks + 1, 32'hFFFF_FFFF, "BANK_COUNT after the triggered capture");
+
+    // cleared during a capture
+    reg_write(ADDR_CAPTURE_COUNT, 32'h0);
+    ref_rate = 100;
+    reg_write(ADDR_OBS_CTRL, 32'h2);
+    wait_obs(100);
+    reg_write(ADDR_OBS_CTRL, 32'h0);
+    wait_obs(700);
+    ref_rate = 0;
+    wait_obs(20);
+    reg_expect(ADDR_CAPTURE_COUNT, 32'h1, 32'hFFFF_FFFF, "CAPTURE_COUNT after cap_continuous cleared in a capture");
+    reg_expect(ADDR_CAPTURE_STATUS, 32'h0, 32'h1, "cap_busy after cap_continuous cleared in a capture");
+    wait_ns(1000.0);
+    reg_write(ADDR_OBS_CTRL, 32'h1);
+    valid_rate = 100;
+    ref_zero = 1'b0;
+  endtask
+
+  // TWO EVENTS OF ONE KIND WITHIN A PCLK PERIOD
+  // Each pair of events starts right after a rising pclk edge and moves on by one clk_obs cycle from trial to
+  // trial over a whole pclk period (12 cycles), for each spacing. irq must be high 5 pclk cycles after the later
+  // event (4 to the bit and one to irq), counted from its pulse, which comes within 4 clk_obs cycles of the
+  // falling edge that drives its sample.
+  localparam int EVENT_PHASES = 12;
+
+  task automatic event_rise_check(bit [31:0] bit_mask, real driven, string what);
+    wait_ns(driven + 4.0 * obs_period + 5.0 * apb_period - $realtime);
+    if (irq !== 1'b1)
+      fail($sformatf("%s: irq is %0d %0.1f ns after the later event's sample", what, irq, $realtime - driven));
+    reg_expect(ADDR_IRQ_STATUS, bit_mask, bit_mask, {what, ": IRQ_STATUS"});
+    reg_write(ADDR_IRQ_STATUS, bit_mask);
+    irq_expect(1'b0, {what, ": irq after the clear"});
+  endtask
+
+  task automatic discard_pair(int phase, int spacing);
+    string     what;
+    bit [31:0] discards;
+    real       driven;
+    what = $sformatf("discards %0d samples apart, the first driven %0d clk_obs cycles after a pclk edge", spacing,
+                     phase + 1);
+    reg_read(ADDR_DISCARD_COUNT, discards);
+    @(posedge pclk);
+    for (int n = 0; n < phase + spacing; n++)
+      pair_queue.push_back({1'b0, (n == phase) ? 1'b1 : 1'b0, 1'b0, 24'b0, 24'($urandom)});
+    pair_queue.push_back({3'b010, 24'b0, 24'($urandom)});
+    wait (pair_queue.size() == 0);
+    driven = $realtime;
+    event_rise_check(32'h2, driven, what);
+    reg_expect(ADDR_DISCARD_COUNT, discards + 2, 32'hFFFF_FFFF, {what, ": DISCARD_COUNT"});
+  endtask
+
+  task automatic late_flag_pair(int phase, int spacing);
+    string  what;
+    longint first;
+    int     first_gain;
+    int     second_gain;
+    real    driven;
+    what = $sformatf("late flags %0d samples apart, the first driven %0d clk_obs cycles after a pclk edge", spacing,
+                     phase + 1);
+    first_gain = (gain_now + 1 + $urandom_range(2)) % 4;
+    second_gain = (first_gain + 1 + $urandom_range(2)) % 4;
+    if (second_gain == gain_now)
+      second_gain = (second_gain + 1) % 4;
+    if (second_gain == first_gain)
+      second_gain = (second_gain + 1) % 4;
+    @(posedge pclk);
+    first = obs_cycle + 1 + phase;
+    gain_at.push_back(first);
+    gain_value.push_back(4'(first_gain));
+    flag_at.push_back(first);
+    gain_at.push_back(first + spacing);
+    gain_value.push_back(4'(second_gain));
+    flag_at.push_back(first + spacing);
+    wait (obs_cycle == first + spacing);
+    driven = $realtime;
+    event_rise_check(32'h1, driven, what);
+    wait_obs(60);
+    expect_tap_status(what);
+    reg_expect(ADDR_TAP_STATUS, 32'h1_0000, 32'h1_0000, {what, ": TAP_STATUS tap_late"});
+    reg_write(ADDR_TAP_STATUS, 32'h1_0000);
+  endtask
+
+  task automatic run_close_events();
+    bit [31:0] discards;
+    valid_rate = 100;
+    pin_gain = 4'($urandom_range(3));
+    ref_rate = 0;
+    bring_up();
+    upload_contexts(0, 3, 0);
+
+    // The request stays pending with ref_valid low, and each trial restarts the capture for a few pairs.
+    reg_write(ADDR_OBS_CTRL, 32'h0);
+    reg_write(ADDR_IRQ_ENABLE, 32'h2);
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
+    reg_write(ADDR_DISCARD_COUNT, 32'h0);
+    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
+    irq_expect(1'b0, "cap_discard enabled and clear");
+    for (int spacing = 2; spacing <= 3; spacing++)
+      for (int phase = 1; phase <= EVENT_PHASES; phase++)
+        discard_pair(phase, spacing);
+
+    // lone discard
+    reg_read(ADDR_DISCARD_COUNT, discards);
+    for (int n = 0; n < 5; n++)
+      pair_queue.push_back({27'b0, 24'($urandom)});
+    pair_queue.push_back({3'b010, 24'b0, 24'($urandom)});
+    wait (pair_queue.size() == 0);
+    event_rise_check(32'h2, $realtime, "lone discard");
+    reg_expect(ADDR_DISCARD_COUNT, discards + 1, 32'hFFFF_FFFF, "DISCARD_COUNT after a lone discard");
+
+    // late flags, each with its announcement
+    reg_write(ADDR_IRQ_ENABLE, 32'h1);
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
+    reg_write(ADDR_TAP_STATUS, 32'h1_0000);
+    irq_expect(1'b0, "tap_late enabled and clear");
+    for (int spacing = 3; spacing <= 4; spacing++)
+      for (int phase = 0; phase < EVENT_PHASES; phase++)
+        late_flag_pair(phase, spacing);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    reg_write(ADDR_OBS_CTRL, 32'h1);
+  endtask
+
+  // Release 1.6 cases run by name or after a run; each one that fails is named on a line of its own.
+  task automatic run_case(string name);
+    int errors_before = register_port::errors;
+    case (name)
+      "gain_at_release":      run_gain_at_release();
+      "init_during_reset":    run_init_during_reset();
+      "continuous_withdrawn": run_continuous_withdrawn();
+      default:                run_close_events();
+    endcase
+    if (register_port::errors > errors_before && name != test_name)
+      $display("BENCH FAIL %s", name);
+  endtask
+
   // MAIN
   initial begin
     real started;
@@ -4964,6 +5421,7 @@
       "test_mode":      run_test_mode();
       "domain_reset_irq":   run_domain_reset_irq();
       "domain_reset_edges": run_domain_reset_edges();
+      "gain_at_release", "init_during_reset", "continuous_withdrawn", "close_events": run_case(test_name);
       default:          fail($sformatf("no run named %s", test_name));
     endcase
     // The bench keeps its twelve runs, so the domain reset interrupt runs after two of them.
@@ -4971,6 +5429,14 @@
       run_domain_reset_irq();
     if (test_name == "reset_transfer")
       run_domain_reset_edges();
+    if (test_name == "fir")
+      run_case("gain_at_release");
+    if (test_name == "test_mode")
+      run_case("init_during_reset");
+    if (test_name == "tap_write")
+      run_case("continuous_withdrawn");
+    if (test_name == "registers")
+      run_case("close_events");
     if (tracker_on)
       tracker_drain();
     $display("filter outputs compared %0d, with undefined terms %0d, simulated %0.1f us", judged, unjudged,
