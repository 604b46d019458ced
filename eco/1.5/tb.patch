--- a/tb/orxeq_tb.sv
+++ b/tb/orxeq_tb.sv
@@ -2011,7 +2011,8 @@
     bring_up();
 
     // reset values
-    reg_expect(ADDR_CONFIG, 32'(taps), 32'hFFFF_FFFF, "CONFIG");
+    // CONFIG[7:4] REVISION reads 1 from release 1.5
+    reg_expect(ADDR_CONFIG, 32'(taps) + 32'h10, 32'hFFFF_FFFF, "CONFIG");
     reg_expect(ADDR_DOMAIN_STATUS, 32'h0, 32'hFFFF_FFFF, "DOMAIN_STATUS");
     check_reset_values(1'b1, 1'b1, 1'b1, "reset value");
     reg_expect(ADDR_CAPTURE_STATUS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_STATUS reset value");
@@ -2028,7 +2029,8 @@
     reg_expect(ADDR_STATE_COMMAND, 32'h0, 32'hFFFF_FFFF, "STATE_COMMAND read");
 
     // read-write registers
-    check_read_write(ADDR_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
+    // IRQ_ENABLE[4], the enable of domain_reset, from release 1.5
+    check_read_write(ADDR_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
     check_read_write(ADDR_TAP_SELECT, 32'h13F, "TAP_SELECT");
     for (int k = 0; k < MAX_TAPS; k++)
       check_read_write(ADDR_TAP_STAGE + 12'(4 * k), (k < taps) ? 32'hFF_FFFF : 32'h0, "TAP_STAGE");
@@ -3967,6 +3969,955 @@
     reg_write(ADDR_P_INIT, 32'h4000_0000);
   endtask
 
+  // DOMAIN RESET INTERRUPT
+  // From release 1.5 IRQ_STATUS[4] is set at pclk edge G + 1, where R is the fourth rising edge of a fast domain's
+  // clock after its reset pin rises and G the second rising pclk edge after R (the later G with both domains in
+  // reset). After an APB reset it is set only if G is E or later, E being the fifth rising pclk edge after rst_apb_n
+  // rises. Each edge is the first after its input changes, or one edge later where the change falls within the
+  // flops' setup or recovery time; the bench takes that window as EDGE_CLOSE_NS ahead of the edge, the edge itself
+  // included, and then accepts either edge. irq follows the enabled bits one pclk cycle later. The bench logs the
+  // rising edges of the three clocks and the edges of irq, and numbers pclk edges from the start of the log.
+  localparam bit [31:0] DOMAIN_RESET   = 32'h10;
+  localparam bit [31:0] REVISION       = 32'h1;
+  localparam real       EDGE_CLOSE_NS  = 0.020;
+  localparam real       SAME_NS        = 0.0005;
+  localparam int        CLOCK_PCLK     = 0;
+  localparam int        CLOCK_OBS      = 1;
+  localparam int        CLOCK_KAL      = 2;
+
+  bit        edge_log_on = 1'b0;
+  real       pclk_rises [$];
+  real       obs_rises [$];
+  real       kal_rises [$];
+  real       irq_rises [$];
+  real       irq_falls [$];
+  int        irq_allowed [$];             // pclk edges at which irq may rise, -1 for no rise
+  int        write_offset = -1;           // edges from the one that takes a pclk write to the one at which it acts
+  bit [31:0] kal_settings [4];            // Q, R, P_INIT and S_MIN that the engine is set up with
+
+  // The clocks' loggers wait for the log to start, so that they cost nothing while it is off.
+  initial
+    forever begin
+      wait (edge_log_on);
+      @(posedge pclk);
+      if (edge_log_on)
+        pclk_rises.push_back($realtime);
+    end
+
+  initial
+    forever begin
+      wait (edge_log_on);
+      @(posedge clk_obs);
+      if (edge_log_on)
+        obs_rises.push_back($realtime);
+    end
+
+  initial
+    forever begin
+      wait (edge_log_on);
+      @(posedge clk_kal);
+      if (edge_log_on)
+        kal_rises.push_back($realtime);
+    end
+
+  always @(posedge irq)
+    if (edge_log_on)
+      irq_rises.push_back($realtime);
+
+  always @(negedge irq)
+    if (edge_log_on)
+      irq_falls.push_back($realtime);
+
+  task automatic edge_log_start();
+    pclk_rises.delete();
+    obs_rises.delete();
+    kal_rises.delete();
+    irq_rises.delete();
+    irq_falls.delete();
+    edge_log_on = 1'b1;
+  endtask
+
+  task automatic edge_log_stop();
+    edge_log_on = 1'b0;
+    pclk_rises.delete();
+    obs_rises.delete();
+    kal_rises.delete();
+    irq_rises.delete();
+    irq_falls.delete();
+  endtask
+
+  function automatic int edge_count(int clock);
+    case (clock)
+      CLOCK_PCLK: return pclk_rises.size();
+      CLOCK_OBS:  return obs_rises.size();
+      default:    return kal_rises.size();
+    endcase
+  endfunction
+
+  function automatic real edge_time(int clock, int index);
+    case (clock)
+      CLOCK_PCLK: return pclk_rises[index];
+      CLOCK_OBS:  return obs_rises[index];
+      default:    return kal_rises[index];
+    endcase
+  endfunction
+
+  // the first logged edge at or after a change at time_ns, -1 if none is logged yet; close where the change comes
+  // so near ahead of it that the edge after may take it instead
+  function automatic int first_edge(int clock, real time_ns, output bit close);
+    close = 1'b0;
+    for (int i = 0; i < edge_count(clock); i++)
+      if (edge_time(clock, i) > time_ns - SAME_NS) begin
+        close = edge_time(clock, i) - time_ns < EDGE_CLOSE_NS;
+        return i;
+      end
+    return -1;
+  endfunction
+
+  // the logged pclk edge at time_ns, -1 if there is none
+  function automatic int pclk_index(real time_ns);
+    for (int i = 0; i < pclk_rises.size(); i++)
+      if (pclk_rises[i] > time_ns - SAME_NS && pclk_rises[i] < time_ns + SAME_NS)
+        return i;
+    return -1;
+  endfunction
+
+  // pclk edges logged after from_ns at which irq rose or fell
+  function automatic void irq_edges(bit rising, real from_ns, output int edges [$]);
+    edges.delete();
+    if (rising) begin
+      foreach (irq_rises[i])
+        if (irq_rises[i] > from_ns + SAME_NS)
+          edges.push_back(pclk_index(irq_rises[i]));
+    end else begin
+      foreach (irq_falls[i])
+        if (irq_falls[i] > from_ns + SAME_NS)
+          edges.push_back(pclk_index(irq_falls[i]));
+    end
+  endfunction
+
+  // the earliest and latest G of one domain whose pin rose at rise_ns
+  task automatic domain_g(int clock, real rise_ns, string what, output int g_first, output int g_last);
+    bit close;
+    int first = first_edge(clock, rise_ns, close);
+    g_first = -1;
+    g_last = -1;
+    if (first < 0 || first + 3 + int'(close) >= edge_count(clock)) begin
+      fail($sformatf("%s: the edge log ends before the fourth clock edge after the reset pin", what));
+      return;
+    end
+    for (int r = first + 3; r <= first + 3 + int'(close); r++) begin
+      bit pclk_close;
+      int p;
+      p = first_edge(CLOCK_PCLK, edge_time(clock, r), pclk_close);
+      if (p < 0) begin
+        fail($sformatf("%s: the edge log ends before the pclk edge after R", what));
+        return;
+      end
+      if (g_first < 0 || p + 1 < g_first)
+        g_first = p + 1;
+      if (p + 1 + int'(pclk_close) > g_last)
+        g_last = p + 1 + int'(pclk_close);
+    end
+  endtask
+
+  // G of the reset pins that rose at obs_rise_ns and kal_rise_ns (negative for a pin left high), and in
+  // irq_allowed the pclk edges at which irq may rise: G + 2 where G is E or later, or none (-1); with
+  // apb_rise_ns negative the APB side runs throughout
+  task automatic irq_outcomes(real apb_rise_ns, real obs_rise_ns, real kal_rise_ns, string what, output int g_first,
+                              output int g_last);
+    int first;
+    int last;
+    int e_first = -1;
+    int e_last = -1;
+    bit close;
+    g_first = -1;
+    g_last = -1;
+    if (obs_rise_ns >= 0.0) begin
+      domain_g(CLOCK_OBS, obs_rise_ns, what, first, last);
+      g_first = first;
+      g_last = last;
+    end
+    if (kal_rise_ns >= 0.0) begin
+      domain_g(CLOCK_KAL, kal_rise_ns, what, first, last);
+      if (first > g_first)
+        g_first = first;
+      if (last > g_last)
+        g_last = last;
+    end
+    if (apb_rise_ns >= 0.0) begin
+      first = first_edge(CLOCK_PCLK, apb_rise_ns, close);
+      if (first < 0)
+        fail($sformatf("%s: the edge log ends before the first pclk edge after rst_apb_n rose", what));
+      e_first = first + 4;
+      e_last = first + 4 + int'(close);
+    end
+    irq_allowed.delete();
+    for (int g = g_first; g <= g_last; g++)
+      for (int e = e_first; e <= e_last; e++) begin
+        int outcome;
+        bit known;
+        outcome = (g >= e) ? g + 2 : -1;
+        known = 1'b0;
+        foreach (irq_allowed[i])
+          if (irq_allowed[i] == outcome)
+            known = 1'b1;
+        if (!known)
+          irq_allowed.push_back(outcome);
+      end
+  endtask
+
+  // the rises of irq logged after from_ns: one at an edge in irq_allowed, or none where it holds -1
+  task automatic irq_rise_check(real from_ns, string what, output int seen);
+    int    rises [$];
+    bit    allowed = 1'b0;
+    string text = "";
+    irq_edges(1'b1, from_ns, rises);
+    seen = (rises.size() > 0) ? rises[0] : -1;
+    foreach (irq_allowed[i]) begin
+      text = {text, $sformatf(" %0d", irq_allowed[i])};
+      if (irq_allowed[i] == seen)
+        allowed = 1'b1;
+    end
+    if (rises.size() > 1)
+      fail($sformatf("%s: irq rose %0d times, at pclk edges %0d and %0d first, once expected", what, rises.size(),
+                     rises[0], rises[1]));
+    else if (rises.size() == 1 && seen < 0)
+      fail($sformatf("%s: irq rose between pclk edges", what));
+    else if (!allowed)
+      fail($sformatf("%s: irq rose at pclk edge %0d (-1 for never), the clock edges give%s", what, seen, text));
+  endtask
+
+  // A read that completes at pclk edge C shows the register as it was after edge C - 2, at the edge that takes it,
+  // or after edge C - 1. For a value that changes at one of the edges first to last: 0 where the read must show
+  // the old value, 1 where it must show the new one, 2 where it may show either.
+  function automatic int read_phase(int done, int first, int last);
+    if (done - 1 < first)
+      return 0;
+    if (done - 2 >= last)
+      return 1;
+    return 2;
+  endfunction
+
+  // One access driven at the pins as the master drives them, set up at the falling edge ahead of the rising pclk
+  // edge at take_ns, or at the next falling edge where take_ns is negative. taken and done are the logged pclk
+  // edges that take and complete it; a pclk register access completes in the cycle after it is taken. One process
+  // serves every caller, so that its code stands once.
+  bit        timed_request = 1'b0;
+  bit        timed_write;
+  bit [11:0] timed_address;
+  bit [31:0] timed_data;
+  real       timed_take_ns;
+  bit [31:0] timed_read_data;
+  bit        timed_error;
+  int        timed_taken;
+  int        timed_done;
+
+  task automatic timed_access(input bit write, input bit [11:0] address, input bit [31:0] data, input real take_ns,
+                              output bit [31:0] read_data, output bit error, output int taken, output int done);
+    timed_write = write;
+    timed_address = address;
+    timed_data = data;
+    timed_take_ns = take_ns;
+    timed_request = 1'b1;
+    wait (!timed_request);
+    read_data = timed_read_data;
+    error = timed_error;
+    taken = timed_taken;
+    done = timed_done;
+  endtask
+
+  // The edges are looked up once the log has taken them.
+  initial begin
+    int  waits;
+    real taken_at;
+    real done_at;
+    forever begin
+      wait (timed_request);
+      if (register_port::busy)
+        fail("two APB transfers at once in the bench");
+      register_port::busy = 1'b1;
+      if (timed_take_ns < 0.0) begin
+        @(negedge pclk);
+      end else if (timed_take_ns - apb_period / 2.0 < $realtime - SAME_NS) begin
+        fail($sformatf("the bench set up an access to 0x%03h due at %0.3f ns too late", timed_address,
+                       timed_take_ns));
+      end else begin
+        wait_ns(timed_take_ns - apb_period / 2.0 - $realtime);
+      end
+      apb_psel = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite = timed_write;
+      apb_paddr = timed_address;
+      apb_pwdata = timed_data;
+      @(posedge pclk);
+      taken_at = $realtime;
+      if (timed_take_ns >= 0.0 && (taken_at > timed_take_ns + SAME_NS || taken_at < timed_take_ns - SAME_NS))
+        fail($sformatf("access to 0x%03h taken at %0.3f ns, the bench set it up for %0.3f ns", timed_address,
+                       taken_at, timed_take_ns));
+      @(negedge pclk);
+      timed_taken = pclk_index(taken_at);
+      apb_penable = 1'b1;
+      #(apb_period / 4.0);
+      waits = 0;
+      while (apb_pready !== 1'b1 && waits <= 300) begin
+        @(negedge pclk);
+        #(apb_period / 4.0);
+        waits++;
+      end
+      if (waits > 300)
+        fail($sformatf("APB transfer to 0x%03h never completed", timed_address));
+      timed_read_data = apb_prdata;
+      timed_error = apb_pslverr;
+      @(posedge pclk);
+      done_at = $realtime;
+      #(apb_period / 4.0);
+      timed_done = pclk_index(done_at);
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+      apb_pwrite = 1'b0;
+      register_port::busy = 1'b0;
+      if (timed_write && timed_read_data != 32'h0)
+        fail($sformatf("write to 0x%03h completed with prdata 0x%08h", timed_address, timed_read_data));
+      if (timed_address < 12'h100 && rst_apb_n && timed_done != timed_taken + 1)
+        fail($sformatf("access to pclk register 0x%03h taken at edge %0d completed at edge %0d", timed_address,
+                       timed_taken, timed_done));
+      timed_request = 1'b0;
+    end
+  end
+
+  // W1C clear of bit 4 while irq is high, with irq falling one pclk cycle after the bit. The first clear gives the
+  // edge at which a pclk write acts (the one that takes it or the next), and every later write must act there.
+  task automatic clear_domain_reset(string what);
+    bit [31:0] data;
+    bit        error;
+    int        taken;
+    int        done;
+    int        falls [$];
+    real       from = $realtime;
+    if (!edge_log_on)
+      edge_log_start();
+    if (irq !== 1'b1)
+      fail($sformatf("%s: irq is %0d ahead of the clear of bit 4", what, irq));
+    timed_access(1'b1, ADDR_IRQ_STATUS, DOMAIN_RESET, -1.0, data, error, taken, done);
+    if (error)
+      fail($sformatf("%s: clear of bit 4 answered with pslverr", what));
+    wait_ns(3.0 * apb_period);
+    irq_edges(1'b0, from, falls);
+    if (falls.size() != 1) begin
+      fail($sformatf("%s: irq fell %0d times after the clear of bit 4, once expected", what, falls.size()));
+    end else if (write_offset < 0) begin
+      if (falls[0] - 1 != taken && falls[0] - 1 != taken + 1)
+        fail($sformatf("%s: irq fell at pclk edge %0d after a clear of bit 4 taken at edge %0d", what, falls[0],
+                       taken));
+      else
+        write_offset = falls[0] - 1 - taken;
+      note($sformatf("a pclk write acts %0d edges after the edge that takes it", write_offset));
+    end else if (falls[0] != taken + write_offset + 1) begin
+      fail($sformatf("%s: irq fell at pclk edge %0d after a clear of bit 4 taken at edge %0d, expected edge %0d",
+                     what, falls[0], taken, taken + write_offset + 1));
+    end
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, DOMAIN_RESET, {what, ": bit 4 after its clear"});
+  endtask
+
+  // a domain accessed in the first pclk cycle after its reset pin rose: pslverr, and the write has no effect
+  task automatic first_access_check(bit kal, string what);
+    bit [31:0] data;
+    bit        error;
+    int        taken;
+    int        done;
+    bit [11:0] address;
+    address = kal ? ADDR_Q : ADDR_TEMP_BIN;
+    timed_access(1'b1, address, kal ? FP_ONE : 32'h2, -1.0, data, error, taken, done);
+    if (!error)
+      fail($sformatf("%s: write to 0x%03h in the first pclk cycle after the reset pin rose completed without pslverr",
+                     what, address));
+  endtask
+
+  // the handler's set-up after a reset: TEMP_BIN, then Q, R, P_INIT and S_MIN, then KAL_CTRL.enable
+  task automatic domain_setup(bit obs, bit kal);
+    if (obs) begin
+      write_bin(1);
+      reg_write(ADDR_OBS_CTRL, 32'h2);
+      reg_expect(ADDR_TEMP_BIN, 32'h1, 32'hFFFF_FFFF, "TEMP_BIN set up again");
+    end
+    if (kal) begin
+      reg_write(ADDR_Q, kal_settings[0]);
+      reg_write(ADDR_R, kal_settings[1]);
+      reg_write(ADDR_P_INIT, kal_settings[2]);
+      reg_write(ADDR_S_MIN, kal_settings[3]);
+      reg_write(ADDR_KAL_CTRL, 32'h1);
+      reg_expect(ADDR_Q, kal_settings[0], 32'hFFFF_FFFF, "Q set up again");
+      reg_expect(ADDR_S_MIN, kal_settings[3], 32'hFFFF_FFFF, "S_MIN set up again");
+      reg_expect(ADDR_KAL_CTRL, 32'h1, 32'hFFFF_FFFF, "KAL_CTRL set up again");
+    end
+  endtask
+
+  // the handler tells the domain by its settings: TEMP_BIN reads 0 after a clk_obs reset and KAL_CTRL.enable after
+  // a clk_kal reset; the first accesses after the pins rose left TEMP_BIN and Q at 0
+  task automatic domain_tell(bit obs, bit kal, string what);
+    bit [31:0] data;
+    reg_read(ADDR_TEMP_BIN, data);
+    if (data != (obs ? 32'h0 : 32'h1))
+      fail($sformatf("%s: TEMP_BIN reads %0d, expected %0d", what, data, !obs));
+    reg_read(ADDR_KAL_CTRL, data);
+    if (data != (kal ? 32'h0 : 32'h1))
+      fail($sformatf("%s: KAL_CTRL reads %0d, expected %0d", what, data, !kal));
+    if (kal)
+      reg_expect(ADDR_Q, 32'h0, 32'hFFFF_FFFF, {what, ": Q after the first access"});
+  endtask
+
+  // One case of fast domain resets with samples, captures, the engine and register accesses running. rst_obs_n is
+  // low over [obs_from, obs_to) and rst_kal_n over [kal_from, kal_to), in ns from the start, a negative from for a
+  // pin left high. With pending, bit 4 is still set from the case before, and the handler clears it while the reset
+  // lasts; it must then stay clear until the reset ends. Each pin's rise is followed by an access to its domain in
+  // the first pclk cycle, which must complete with pslverr. DOMAIN_STATUS and IRQ_STATUS are polled throughout,
+  // bit 4 must be set once, at G + 1 with irq at G + 2, and the handler then clears it (unless keep leaves it for
+  // the next case), tells the domain by its settings and sets it up again.
+  task automatic reset_case(string what, real obs_from, real obs_to, real kal_from, real kal_to, bit pending,
+                            bit keep);
+    real       event_at [4];
+    int        event_kind [4];              // 0 rst_obs_n falls, 1 it rises, 2 rst_kal_n falls, 3 it rises
+    real       swap_at;
+    int        swap_kind;
+    int        events = 0;
+    real       start;
+    real       obs_fall = -1.0;
+    real       kal_fall = -1.0;
+    real       obs_rise = -1.0;
+    real       kal_rise = -1.0;
+    real       watch_from;
+    bit        cleared = !pending;
+    bit        shown = 1'b0;
+    bit        status_zero;
+    int        g_first;
+    int        g_last;
+    int        seen;
+    int        phase;
+    bit [31:0] data;
+    bit        error;
+    int        taken;
+    int        done;
+    note(what);
+    if (irq !== pending)
+      fail($sformatf("%s: irq is %0d ahead of the reset", what, irq));
+    if (obs_from >= 0.0) begin
+      event_at[events] = obs_from;
+      event_kind[events++] = 0;
+      event_at[events] = obs_to;
+      event_kind[events++] = 1;
+    end
+    if (kal_from >= 0.0) begin
+      event_at[events] = kal_from;
+      event_kind[events++] = 2;
+      event_at[events] = kal_to;
+      event_kind[events++] = 3;
+    end
+    for (int i = 0; i < events; i++)
+      for (int j = 0; j + 1 < events - i; j++)
+        if (event_at[j] > event_at[j + 1]
+            || (event_at[j] == event_at[j + 1] && event_kind[j] % 2 > event_kind[j + 1] % 2)) begin
+          swap_at = event_at[j];
+          swap_kind = event_kind[j];
+          event_at[j] = event_at[j + 1];
+          event_kind[j] = event_kind[j + 1];
+          event_at[j + 1] = swap_at;
+          event_kind[j + 1] = swap_kind;
+        end
+    edge_log_start();
+    start = $realtime;
+    watch_from = start;
+    for (int i = 0; i < events; i++) begin
+      // polls while the pins wait
+      while ($realtime + 4.0 * apb_period < start + event_at[i]) begin
+        real taken_at;
+        timed_access(1'b0, ADDR_DOMAIN_STATUS, 32'h0, -1.0, data, error, taken, done);
+        taken_at = pclk_rises[taken];
+        if (obs_fall >= 0.0 && obs_rise < 0.0 && taken_at > obs_fall + 50.0 && !data[0])
+          fail($sformatf("%s: DOMAIN_STATUS reads 0x%08h %0.1f ns into the clk_obs reset", what, data,
+                         taken_at - obs_fall));
+        if (kal_fall >= 0.0 && kal_rise < 0.0 && taken_at > kal_fall + 50.0 && !data[1])
+          fail($sformatf("%s: DOMAIN_STATUS reads 0x%08h %0.1f ns into the clk_kal reset", what, data,
+                         taken_at - kal_fall));
+        if (data[1:0] != 2'b00)
+          shown = 1'b1;
+        if (!cleared && shown) begin
+          clear_domain_reset({what, ", cleared while the reset lasts"});
+          cleared = 1'b1;
+          watch_from = $realtime;
+        end else if (shown && start + event_at[i] > $realtime + 4.0 * apb_period) begin
+          timed_access(1'b0, ADDR_IRQ_STATUS, 32'h0, -1.0, data, error, taken, done);
+          if (data[4] && cleared)
+            fail($sformatf("%s: IRQ_STATUS reads 0x%08h while the reset lasts", what, data));
+        end
+        if (start + event_at[i] > $realtime + 600.0)
+          wait_ns(200.0 + $urandom_range(200));
+      end
+      if (start + event_at[i] < $realtime - SAME_NS)
+        fail($sformatf("%s: the bench changed reset pin %0d of the case %0.3f ns late", what, i,
+                       $realtime - start - event_at[i]));
+      else
+        wait_ns(start + event_at[i] - $realtime);
+      case (event_kind[i])
+        0: begin
+          rst_obs_n = 1'b0;
+          obs_fall = $realtime;
+        end
+        1: begin
+          rst_obs_n = 1'b1;
+          obs_rise = $realtime;
+        end
+        2: begin
+          rst_kal_n = 1'b0;
+          kal_fall = $realtime;
+        end
+        default: begin
+          rst_kal_n = 1'b1;
+          kal_rise = $realtime;
+        end
+      endcase
+      if (event_kind[i] % 2 == 1 && (i == events - 1 || event_at[i + 1] != event_at[i]))
+        first_access_check(event_kind[i] == 3, what);
+    end
+    if (!cleared)
+      fail($sformatf("%s: the handler saw no domain in reset to clear bit 4 in", what));
+
+    // DOMAIN_STATUS shows the reset up to G, and bit 4 is set at G + 1
+    irq_outcomes(-1.0, obs_rise, kal_rise, what, g_first, g_last);
+    status_zero = 1'b0;
+    data = 32'h0;
+    for (int n = 0; n < 12 && !(status_zero && data[4]); n++) begin
+      timed_access(1'b0, ADDR_DOMAIN_STATUS, 32'h0, -1.0, data, error, taken, done);
+      phase = read_phase(done, g_first, g_last);
+      status_zero = data[1:0] == 2'b00;
+      if ((phase == 0 && status_zero) || (phase == 1 && !status_zero))
+        fail($sformatf("%s: DOMAIN_STATUS reads 0x%08h at pclk edge %0d, G is edge %0d to %0d", what, data, done,
+                       g_first, g_last));
+      timed_access(1'b0, ADDR_IRQ_STATUS, 32'h0, -1.0, data, error, taken, done);
+      phase = read_phase(done, g_first + 1, g_last + 1);
+      if ((phase == 0 && data[4]) || (phase == 1 && !data[4]))
+        fail($sformatf("%s: IRQ_STATUS reads 0x%08h at pclk edge %0d, bit 4 is due at edge %0d to %0d", what, data,
+                       done, g_first + 1, g_last + 1));
+    end
+    if (!status_zero || !data[4])
+      fail($sformatf("%s: DOMAIN_STATUS zero %0d and IRQ_STATUS 0x%08h after the resets ended", what, status_zero,
+                     data));
+    wait_ns(3.0 * apb_period);
+    irq_rise_check(watch_from, what, seen);
+
+    // the handler
+    if (!keep)
+      clear_domain_reset(what);
+    domain_tell(obs_from >= 0.0, kal_from >= 0.0, what);
+    domain_setup(obs_from >= 0.0, kal_from >= 0.0);
+    edge_log_stop();
+  endtask
+
+  // A min-length reset whose pin rises at a falling edge of its clock, so that R is known, and a W1C clear that
+  // acts at pclk edge G + 1 + shift. At G + 1, the edge that sets bit 4, and one edge earlier the bit must stay
+  // set; one edge later the clear must clear it, with irq high for one cycle. A trial is repeated where R falls
+  // within EDGE_CLOSE_NS ahead of a pclk edge, or where the write would have to be set up ahead of R.
+  task automatic clear_at_event(bit kal, int shift, string what);
+    for (int trial = 0; trial < 12; trial++) begin
+      real       rise;
+      real       r_at;
+      real       last;
+      real       next_edge;
+      real       g_at;
+      real       take;
+      int        g;
+      int        rises [$];
+      int        falls [$];
+      bit [31:0] data;
+      bit        error;
+      int        taken;
+      int        done;
+      bit        usable;
+      string     text;
+      edge_log_start();
+      wait_ns($urandom_range(9999) / 1000.0);
+      if (kal)
+        rst_kal_n = 1'b0;
+      else
+        rst_obs_n = 1'b0;
+      wait_ns(RESET_MIN_NS);
+      if (kal) begin
+        @(negedge clk_kal);
+        rst_kal_n = 1'b1;
+        rise = $realtime;
+        repeat (4)
+          @(posedge clk_kal);
+      end else begin
+        @(negedge clk_obs);
+        rst_obs_n = 1'b1;
+        rise = $realtime;
+        repeat (4)
+          @(posedge clk_obs);
+      end
+      r_at = $realtime;
+      last = pclk_rises[pclk_rises.size() - 1];
+      next_edge = (r_at - last < SAME_NS) ? last : last + apb_period;
+      g_at = next_edge + apb_period;
+      take = g_at + apb_period * (1 + shift - write_offset);
+      usable = next_edge - r_at >= EDGE_CLOSE_NS && take - apb_period / 2.0 > r_at;
+      if (usable)
+        timed_access(1'b1, ADDR_IRQ_STATUS, DOMAIN_RESET, take, data, error, taken, done);
+      wait_ns(6.0 * apb_period);
+      g = pclk_index(g_at);
+      if (usable) begin
+        text = $sformatf("%s: clear acting at pclk edge G + %0d", what, 1 + shift);
+        reg_read(ADDR_IRQ_STATUS, data);
+        if (data[4] != (shift <= 0))
+          fail($sformatf("%s: IRQ_STATUS reads 0x%08h", text, data));
+        irq_edges(1'b1, rise, rises);
+        irq_edges(1'b0, rise, falls);
+        if (rises.size() != 1 || rises[0] != g + 2)
+          fail($sformatf("%s: irq rose %0d times, first at pclk edge %0d, expected once at edge %0d", text,
+                         rises.size(), (rises.size() > 0) ? rises[0] : -1, g + 2));
+        if (shift <= 0 && falls.size() != 0)
+          fail($sformatf("%s: irq fell at pclk edge %0d with bit 4 set", text, falls[0]));
+        if (shift > 0 && (falls.size() != 1 || falls[0] != g + 3))
+          fail($sformatf("%s: irq fell %0d times, first at pclk edge %0d, expected once at edge %0d", text,
+                         falls.size(), (falls.size() > 0) ? falls[0] : -1, g + 3));
+      end
+      if (irq === 1'b1)
+        clear_domain_reset(what);
+      domain_setup(!kal, kal);
+      edge_log_stop();
+      if (usable)
+        return;
+    end
+    fail($sformatf("%s: no trial placed the clear", what));
+  endtask
+
+  // IRQ_ENABLE[4] off: a reset sets bit 4 and irq stays low. On: irq rises one pclk cycle after the enable bit is
+  // written, and falls one cycle after it is cleared, with bit 4 kept meanwhile; the write acts at the edge that
+  // the first W1C clear gave. W1C writes of the other bits leave bit 4, its clear leaves a tap_late event, and with
+  // bit 4 clear irq stays low.
+  task automatic enable_check();
+    bit [31:0] data;
+    bit        error;
+    int        taken;
+    int        done;
+    int        rises [$];
+    int        falls [$];
+    real       from;
+    longint    flag_cycle;
+    note("IRQ_ENABLE[4] on and off");
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    wait_ns(3.0 * apb_period);
+    edge_log_start();
+    pulse_reset(1, RESET_MIN_NS);
+    wait_ns(60.0);
+    reg_poll(ADDR_DOMAIN_STATUS, 32'h3, 32'h0, 20, "clk_kal domain leaving reset");
+    reg_expect(ADDR_IRQ_STATUS, DOMAIN_RESET, DOMAIN_RESET, "bit 4 set with its enable off");
+    wait_ns(5.0 * apb_period);
+    irq_edges(1'b1, 0.0, rises);
+    if (rises.size() != 0 || irq !== 1'b0)
+      fail($sformatf("irq rose %0d times and is %0d with bit 4 set and IRQ_ENABLE[4] off", rises.size(), irq));
+    for (int on = 1; on >= 0; on--) begin
+      from = $realtime;
+      timed_access(1'b1, ADDR_IRQ_ENABLE, on ? DOMAIN_RESET : 32'h0, -1.0, data, error, taken, done);
+      wait_ns(3.0 * apb_period);
+      irq_edges(on, from, rises);
+      if (rises.size() != 1 || rises[0] != taken + write_offset + 1)
+        fail($sformatf("IRQ_ENABLE[4] written %0d at pclk edge %0d: irq %s %0d times, first at edge %0d, %s %0d",
+                       on, taken, on ? "rose" : "fell", rises.size(), (rises.size() > 0) ? rises[0] : -1,
+                       "expected once at edge", taken + write_offset + 1));
+      reg_expect(ADDR_IRQ_STATUS, DOMAIN_RESET, DOMAIN_RESET, "bit 4 kept while its enable is written");
+      reg_expect(ADDR_IRQ_ENABLE, on ? DOMAIN_RESET : 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE read back");
+    end
+
+    // writes of zero to bit 4, or of ones to the other bits, leave it set; its clear leaves the other bits
+    reg_write(ADDR_IRQ_ENABLE, DOMAIN_RESET);
+    irq_expect(1'b1, "bit 4 enabled again");
+    from = $realtime;
+    reg_write(ADDR_IRQ_STATUS, 32'h0F);
+    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFEF);
+    reg_read(ADDR_IRQ_STATUS, data);
+    if (!data[4])
+      fail($sformatf("IRQ_STATUS reads 0x%08h after W1C writes of the other bits", data));
+    irq_edges(1'b0, from, falls);
+    if (falls.size() != 0 || irq !== 1'b1)
+      fail("irq fell on W1C writes of the other bits");
+    gain_change((gain_now + 1) % 4, 0, flag_cycle);
+    wait (obs_cycle > flag_cycle + 40);
+    reg_read(ADDR_IRQ_STATUS, data);
+    if (!data[0] || !data[4])
+      fail($sformatf("IRQ_STATUS reads 0x%08h after a flag with its announcement, bits 0 and 4 expected", data));
+    clear_domain_reset("bit 4 enabled again");
+    reg_expect(ADDR_IRQ_STATUS, 32'h1, 32'h11, "tap_late kept over the clear of bit 4");
+    reg_write(ADDR_IRQ_STATUS, 32'h1);
+
+    // enabled with bit 4 clear
+    from = $realtime;
+    wait_ns(5.0 * apb_period);
+    irq_edges(1'b1, from, rises);
+    if (rises.size() != 0 || irq !== 1'b0)
+      fail("irq rose with IRQ_ENABLE[4] set and bit 4 clear");
+    domain_setup(1'b0, 1'b1);
+    edge_log_stop();
+  endtask
+
+  // rst_apb_n alone with bit 4 set and enabled: both read 0 afterwards, and irq is low. Captures are stopped and
+  // the bit is set by a clk_kal reset, which leaves the engine off, so that no other event sets IRQ_STATUS.
+  task automatic apb_reset_check();
+    int rises [$];
+    note("rst_apb_n with bit 4 set and enabled");
+    reg_write(ADDR_OBS_CTRL, 32'h0);
+    reg_poll(ADDR_CAPTURE_STATUS, 32'h1, 32'h0, 100, "captures stopped");
+    pulse_reset(1, RESET_MIN_NS);
+    wait_ns(60.0);
+    reg_poll(ADDR_DOMAIN_STATUS, 32'h3, 32'h0, 20, "clk_kal domain leaving reset");
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
+    reg_write(ADDR_IRQ_ENABLE, 32'h1F);
+    reg_expect(ADDR_IRQ_STATUS, DOMAIN_RESET, 32'hFFFF_FFFF, "IRQ_STATUS ahead of rst_apb_n");
+    irq_expect(1'b1, "bit 4 enabled ahead of rst_apb_n");
+    edge_log_start();
+    rst_apb_n = 1'b0;
+    wait_ns(RESET_MIN_NS);
+    if (irq !== 1'b0)
+      fail($sformatf("irq is %0d at the end of rst_apb_n", irq));
+    rst_apb_n = 1'b1;
+    wait_ns(8.0 * apb_period);
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after rst_apb_n with bit 4 set");
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after rst_apb_n with bit 4 enabled");
+    reg_expect(ADDR_DOMAIN_STATUS, 32'h0, 32'hFFFF_FFFF, "DOMAIN_STATUS after rst_apb_n");
+    irq_edges(1'b1, 0.0, rises);
+    if (rises.size() != 0 || irq !== 1'b0)
+      fail($sformatf("irq rose %0d times and is %0d after rst_apb_n", rises.size(), irq));
+    edge_log_stop();
+    domain_setup(1'b0, 1'b1);
+    reg_write(ADDR_OBS_CTRL, 32'h2);
+  endtask
+
+  // rst_apb_n and fast reset pins low together for the minimum length, the fast pins falling lead ns ahead of
+  // rst_apb_n and rising spacing ns after it (before it where negative). With a lead DOMAIN_STATUS already shows the
+  // fast reset when the APB reset reaches the pclk side. An IRQ_ENABLE[4] write held through the APB reset completes
+  // once pready rises. Returns 1 where bit 4 was set.
+  task automatic apb_and_fast(bit obs, bit kal, real spacing, real lead, string what, output bit set);
+    real       apb_rise;
+    real       fast_rise;
+    real       hold = RESET_MIN_NS + 10.0 + ((spacing < 0.0) ? -spacing : 0.0);
+    bit [31:0] data;
+    int        g_first;
+    int        g_last;
+    int        seen;
+    edge_log_start();
+    wait_ns($urandom_range(9999) / 1000.0);
+    if (obs)
+      rst_obs_n = 1'b0;
+    if (kal)
+      rst_kal_n = 1'b0;
+    wait_ns(lead);
+    rst_apb_n = 1'b0;
+    fork
+      begin
+        wait_ns(40.0);
+        reg_write(ADDR_IRQ_ENABLE, DOMAIN_RESET);
+      end
+      begin
+        if (spacing >= 0.0) begin
+          wait_ns(hold);
+          rst_apb_n = 1'b1;
+          apb_rise = $realtime;
+          wait_ns(spacing);
+        end else begin
+          wait_ns(hold + spacing);
+        end
+        if (obs)
+          rst_obs_n = 1'b1;
+        if (kal)
+          rst_kal_n = 1'b1;
+        fast_rise = $realtime;
+        if (spacing < 0.0) begin
+          wait_ns(-spacing);
+          rst_apb_n = 1'b1;
+          apb_rise = $realtime;
+        end
+      end
+    join
+    wait_ns(6.0 * apb_period);
+    irq_outcomes(apb_rise, obs ? fast_rise : -1.0, kal ? fast_rise : -1.0, what, g_first, g_last);
+    irq_rise_check(apb_rise, what, seen);
+    reg_read(ADDR_IRQ_STATUS, data);
+    set = data[4];
+    if (set != (seen >= 0))
+      fail($sformatf("%s: IRQ_STATUS reads 0x%08h, and irq rose at pclk edge %0d (-1 for never)", what, data, seen));
+    reg_expect(ADDR_DOMAIN_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": DOMAIN_STATUS"});
+    edge_log_stop();
+  endtask
+
+  string case_names [10] = '{
+    "rst_obs_n alone, 100 ns",
+    "rst_kal_n alone, 100 ns",
+    "both together, 100 ns",
+    "overlapping, rst_obs_n first, 100 ns each",
+    "overlapping, rst_kal_n first, 100 ns each",
+    "rst_obs_n held 3 us",
+    "rst_kal_n held 3 us",
+    "both together, held 2.5 us",
+    "overlapping, held 2.5 us each",
+    "rst_obs_n inside a rst_kal_n held 4 us"};
+  real   case_times [10][4] = '{
+    '{0.0, 100.0, -1.0, 0.0},
+    '{-1.0, 0.0, 0.0, 100.0},
+    '{0.0, 100.0, 0.0, 100.0},
+    '{0.0, 100.0, 50.0, 150.0},
+    '{60.0, 160.0, 0.0, 100.0},
+    '{0.0, 3000.0, -1.0, 0.0},
+    '{-1.0, 0.0, 0.0, 3000.0},
+    '{0.0, 2500.0, 0.0, 2500.0},
+    '{0.0, 2500.0, 1200.0, 3700.0},
+    '{1000.0, 2000.0, 0.0, 4000.0}};
+  bit    case_pending [10] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1};
+  bit    case_keep [10] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 0};
+
+  task automatic run_domain_reset_irq();
+    bit [31:0] settings [4];
+    bit [31:0] data;
+    int        context_index;
+    bit        set;
+    valid_rate = 100;
+    pin_gain = 4'($urandom_range(3));
+    bring_up();
+    upload_contexts(0, 3, 0);
+    upload_contexts(0, 3, 1);
+    prepare_engine(settings, context_index);
+    kal_settings = settings;
+
+    // revision and enable
+    reg_read(ADDR_CONFIG, data);
+    if (data[7:4] != REVISION[3:0] || data[3:0] != 4'(taps) || data[31:8] != 0)
+      fail($sformatf("CONFIG reads 0x%08h, expected TAPS %0d and REVISION %0d", data, taps, REVISION));
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, DOMAIN_RESET, "bit 4 after the three reset pins rose together");
+    reg_write(ADDR_IRQ_ENABLE, DOMAIN_RESET);
+    reg_expect(ADDR_IRQ_ENABLE, DOMAIN_RESET, 32'hFFFF_FFFF, "IRQ_ENABLE[4]");
+    irq_expect(1'b0, "bit 4 enabled and clear");
+
+    // traffic: samples, captures of a zero reference that the engine takes, so no tap word is written
+    write_bin(1);
+    reg_write(ADDR_Q, settings[0]);
+    reg_write(ADDR_R, settings[1]);
+    reg_write(ADDR_P_INIT, settings[2]);
+    reg_write(ADDR_S_MIN, settings[3]);
+    reg_write(ADDR_INIT_COMMAND, 32'h100);
+    reg_poll(ADDR_KAL_STATUS, 32'h2, 32'h0, 400, "init of every context");
+    reg_write(ADDR_KAL_CTRL, 32'h1);
+    ref_rate = 100;
+    ref_zero = 1'b1;
+    reg_write(ADDR_OBS_CTRL, 32'h2);
+    wait_ns(500.0);
+
+    // resets of the minimum length, then held long, each in traffic; from, to for rst_obs_n and for rst_kal_n
+    foreach (case_names[i])
+      reset_case(case_names[i], case_times[i][0], case_times[i][1], case_times[i][2], case_times[i][3],
+                 case_pending[i], case_keep[i]);
+
+    // an event and a clear at one edge, and at the edges around it
+    for (int i = 0; i < 4; i++) begin
+      string what;
+      what = (i % 3 != 0) ? "rst_kal_n" : "rst_obs_n";
+      if (i == 2)
+        what = {what, ", clear acting one edge ahead of the event"};
+      else if (i == 3)
+        what = {what, ", clear acting one edge after the event"};
+      else
+        what = {what, ", clear acting at the event's edge"};
+      clear_at_event(i % 3 != 0, (i == 2) ? -1 : (i == 3) ? 1 : 0, what);
+    end
+
+    enable_check();
+    apb_reset_check();
+
+    // rst_apb_n released 40 ns or more ahead of a fast reset pin: bit 4 set when that reset ends; the three pins
+    // rising together leave it clear
+    for (int i = 0; i < 4; i++) begin
+      string what;
+      if (i == 0)
+        what = "rst_kal_n rising 40 ns after rst_apb_n";
+      else if (i == 1)
+        what = "rst_obs_n rising 40 ns after rst_apb_n";
+      else if (i == 2)
+        what = "both fast pins rising 55 ns after rst_apb_n";
+      else
+        what = "the three reset pins rising together";
+      apb_and_fast(i != 0, i != 1, (i == 2) ? 55.0 : (i == 3) ? 0.0 : 40.0, 0.0, what, set);
+      if (set != (i != 3))
+        fail($sformatf("%s: bit 4 is %0d", what, set));
+      if (set)
+        clear_domain_reset(what);
+      edge_log_stop();
+      domain_setup(i != 0, i != 1);
+    end
+    reg_write(ADDR_OBS_CTRL, 32'h0);
+    ref_rate = 0;
+    ref_zero = 1'b0;
+  endtask
+
+  // RELEASES AROUND THE APB RESET
+  // rst_apb_n and a fast reset pin (or both) low together, the fast pin rising 6 and 3 ns ahead of rst_apb_n, with
+  // it, 5 and 10 ns after it, then every 0.29 ns from 13 to 41.7 ns, across the window from 2P - 4T to 4P - 3T in
+  // which the edges decide, and 46 ns after it. At every other point the fast pin falls 60 ns ahead of rst_apb_n.
+  // Each point is checked against the outcome that E, R and G give, and against the pin-time bounds outside the
+  // window.
+  localparam int  EDGE_POINTS = 106;
+  localparam real EDGE_FIRST_NS = 13.0;
+  localparam real EDGE_STEP_NS = 0.29;
+  real            edge_outside [6] = '{-6.0, -3.0, 0.0, 5.0, 10.0, 46.0};
+
+  task automatic run_domain_reset_edges();
+    bit    obs;
+    bit    kal;
+    real   period;
+    real   always_set;
+    real   never_set;
+    int    count [2][3];
+    real   spacing;
+    string what;
+    string pins;
+    int    region;
+    bit    set;
+    valid_rate = 100;
+    pin_gain = 4'($urandom_range(3));
+    bring_up();
+    upload_contexts(0, 3, 0);
+    for (int which = 0; which < 3; which++) begin
+      // with both pins, the later G sets the bit: the clk_kal bounds, its clock being the slower
+      obs = which != 1;
+      kal = which != 0;
+      if (which == 0)
+        pins = "rst_obs_n";
+      else if (which == 1)
+        pins = "rst_kal_n";
+      else
+        pins = "rst_obs_n and rst_kal_n";
+      period = kal ? kal_period : obs_period;
+      always_set = 4.0 * apb_period - 3.0 * period + EDGE_CLOSE_NS;
+      never_set = 2.0 * apb_period - 4.0 * period - 2.0 * EDGE_CLOSE_NS;
+      for (int i = 0; i < 2; i++)
+        for (int j = 0; j < 3; j++)
+          count[i][j] = 0;
+      for (int point = 0; point < EDGE_POINTS; point++) begin
+        spacing = (point < 5) ? edge_outside[point] : (point == EDGE_POINTS - 1) ? edge_outside[5] :
+                  EDGE_FIRST_NS + (point - 5) * EDGE_STEP_NS;
+        what = $sformatf("%s falling %0d ns ahead of rst_apb_n and rising %0.2f ns after it", pins, 60 * (point % 2),
+                         spacing);
+        region = (spacing < never_set) ? 0 : (spacing >= always_set) ? 2 : 1;
+        apb_and_fast(obs, kal, spacing, 60.0 * (point % 2), what, set);
+        count[set][region]++;
+        if (region == 0 && set)
+          fail($sformatf("%s: bit 4 set below 2P - 4T", what));
+        if (region == 2 && !set)
+          fail($sformatf("%s: bit 4 clear at or above 4P - 3T", what));
+      end
+      note($sformatf("%s: bit 4 clear at %0d, %0d and %0d points below, inside and above the window", pins,
+                     count[0][0], count[0][1], count[0][2]));
+      note($sformatf("%s: bit 4 set at %0d, %0d and %0d points below, inside and above the window", pins,
+                     count[1][0], count[1][1], count[1][2]));
+    end
+  endtask
+
   // MAIN
   initial begin
     real started;
@@ -4011,8 +4962,15 @@
       "reset_transfer": run_reset_transfer();
       "state_store":    run_state_store();
       "test_mode":      run_test_mode();
+      "domain_reset_irq":   run_domain_reset_irq();
+      "domain_reset_edges": run_domain_reset_edges();
       default:          fail($sformatf("no run named %s", test_name));
     endcase
+    // The bench keeps its twelve runs, so the domain reset interrupt runs after two of them.
+    if (test_name == "reset_alone")
+      run_domain_reset_irq();
+    if (test_name == "reset_transfer")
+      run_domain_reset_edges();
     if (tracker_on)
       tracker_drain();
     $display("filter outputs compared %0d, with undefined terms %0d, simulated %0.1f us", judged, unjudged,
