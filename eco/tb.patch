Release 1.1, bench: accesses around the fall of test_mode.

The test_mode run now leaves capture mode once for every access, a read and a write set up in each pclk
cycle 0 to 12 after the fall. Each must complete at the edge that ORXEQ ports and registers, section APB,
gives for its cycle, with the right data and pslverr low. The run also holds rst_apb_n low into test mode
and releases it 1 ns before, at and 1 ns after the fall. For each release a read and a write set up in each
cycle 0 to 6 must then complete at edge 8 with their data and pslverr low, as section Resets gives it. The
write must hold where the release came before the fall, and may read 0 otherwise. Last, test_mode falls
while a clk_obs or clk_kal access still waits for its domain. Every write now checks that prdata is 0 when
it completes. Applied by make to a copy of tb/ in build/eco/src (make eco_src), and tb/ stays as released
in 1.0.

--- a/tb/orxeq_tb.sv
+++ b/tb/orxeq_tb.sv
@@ -158,6 +158,8 @@
       read_data = result_data;
       error = result_error;
       busy = 1'b0;
+      if (write && read_data != 32'h0)
+        fail($sformatf("write to 0x%03h completed with prdata 0x%08h", address, read_data));
     endtask
 
     static task write_register(bit [11:0] address, bit [31:0] data);
@@ -3447,6 +3449,174 @@
     apb_pwrite = 1'b0;
   endtask
 
+  // ACCESSES AROUND THE FALL OF TEST_MODE
+  // Edge n is the nth rising pclk edge after test_mode falls, and cycle k ends at edge k + 1.
+  longint pclk_edges = 0;
+  longint fall_edges = 0;
+
+  always @(posedge pclk)
+    pclk_edges++;
+
+  // How close to the first pclk edge a fall must come before it is taken at the seventh edge is not given.
+  // The bench allows that within 1 ns of the edge, far wider than a synchronizer's window.
+  localparam real EXIT_CLOSE_NS = 1.0;
+
+  // fall phase_ns after a pclk edge, a low rst_apb_n released release_ns from it
+  task automatic leave_test_mode(real phase_ns, real release_ns);
+    bit held = !rst_apb_n;
+    @(posedge pclk);
+    if (held && release_ns < 0.0) begin
+      wait_ns(phase_ns + release_ns);
+      rst_apb_n = 1'b1;
+      wait_ns(-release_ns);
+    end else begin
+      wait_ns(phase_ns);
+    end
+    if (held && release_ns == 0.0)
+      rst_apb_n = 1'b1;
+    test_mode = 1'b0;
+    fall_edges = pclk_edges;
+    if (held && release_ns > 0.0) begin
+      wait_ns(release_ns);
+      rst_apb_n = 1'b1;
+    end
+  endtask
+
+  // pready sampled as the master does, from a falling edge in the access phase up to last_edge
+  task automatic exit_ready(int last_edge, output bit [31:0] read_data, output bit error, output int done_edge);
+    #(apb_period / 4.0);
+    while (apb_pready !== 1'b1 && pclk_edges - fall_edges + 1 < last_edge) begin
+      @(negedge pclk);
+      #(apb_period / 4.0);
+    end
+    done_edge = 0;
+    read_data = 32'h0;
+    error = 1'b0;
+    if (apb_pready === 1'b1) begin
+      done_edge = int'(pclk_edges - fall_edges) + 1;
+      read_data = apb_prdata;
+      error = apb_pslverr;
+      @(posedge pclk);
+      #(apb_period / 4.0);
+    end
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+  endtask
+
+  // setup phase at the falling edge in its cycle, at once if cycle 0 has passed it
+  task automatic exit_access(bit write, bit [11:0] address, bit [31:0] data, int setup_cycle, int last_edge,
+                             output bit [31:0] read_data, output bit error, output int done_edge);
+    if (setup_cycle > 0 || pclk) begin
+      wait (pclk_edges == fall_edges + setup_cycle);
+      @(negedge pclk);
+    end
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = data;
+    @(posedge pclk);
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    exit_ready(last_edge, read_data, error, done_edge);
+  endtask
+
+  // An access to a pclk register set up in cycle k completes at edge 7 for k up to 5 and at edge k + 2 after
+  // that, or at edge 8 for k up to 6 when the fall is taken at the seventh edge.
+  task automatic exit_check(bit write, bit [11:0] address, bit [31:0] data, bit [31:0] expected, int setup_cycle,
+                            real phase_ns);
+    string     what = $sformatf("%s of 0x%03h set up in cycle %0d after test_mode fell %0.3f ns past a pclk edge",
+                                write ? "write" : "read", address, setup_cycle, phase_ns);
+    bit        close = phase_ns > apb_period - EXIT_CLOSE_NS;
+    int        due_edge = (setup_cycle < 6) ? 7 : setup_cycle + 2;
+    bit [31:0] read_data;
+    bit        error;
+    int        done_edge;
+    test_mode = 1'b1;
+    wait_ns(100.0);
+    leave_test_mode(phase_ns, 0.0);
+    exit_access(write, address, data, setup_cycle, due_edge + APB_CYCLES_MAX, read_data, error, done_edge);
+    if (done_edge == 0) begin
+      fail($sformatf("%s: never answered, pready low up to edge %0d", what, due_edge + APB_CYCLES_MAX));
+      return;
+    end
+    note($sformatf("%s completed at edge %0d", what, done_edge));
+    if (done_edge != due_edge && !(close && setup_cycle < 6 && done_edge == due_edge + 1))
+      fail($sformatf("%s: completed at edge %0d, due at edge %0d", what, done_edge, due_edge));
+    if (error)
+      fail($sformatf("%s: answered with pslverr", what));
+    if (read_data != expected)
+      fail($sformatf("%s: prdata 0x%08h, expected 0x%08h", what, read_data, expected));
+  endtask
+
+  // rst_apb_n held through capture mode and released around the fall, one access set up in cycle 0 to 6
+  // A release up to 1 ns after the fall still lets the access complete at edge 8, or at edge 9 when the fall is
+  // taken at the seventh edge.
+  task automatic reset_exit_check(bit write, bit [11:0] address, bit [31:0] data, bit [31:0] expected,
+                                  int setup_cycle, real phase_ns, real release_ns);
+    string     what = $sformatf("%s of 0x%03h in cycle %0d, fall %0.3f ns past an edge, release %0.1f ns from it",
+                                write ? "write" : "read", address, setup_cycle, phase_ns, release_ns);
+    bit        close = phase_ns > apb_period - EXIT_CLOSE_NS;
+    int        due_edge = 8;
+    bit [31:0] read_data;
+    bit        error;
+    int        done_edge;
+    rst_apb_n = 1'b0;
+    wait_ns(RESET_MIN_NS);
+    test_mode = 1'b1;
+    wait_ns(100.0);
+    leave_test_mode(phase_ns, release_ns);
+    exit_access(write, address, data, setup_cycle, due_edge + APB_CYCLES_MAX, read_data, error, done_edge);
+    if (done_edge == 0) begin
+      fail($sformatf("%s: never answered, pready low up to edge %0d", what, due_edge + APB_CYCLES_MAX));
+      return;
+    end
+    note($sformatf("%s completed at edge %0d", what, done_edge));
+    if (done_edge != due_edge && !(close && done_edge == due_edge + 1))
+      fail($sformatf("%s: completed at edge %0d, due at edge %0d", what, done_edge, due_edge));
+    if (error)
+      fail($sformatf("%s: answered with pslverr", what));
+    if (read_data != expected)
+      fail($sformatf("%s: prdata 0x%08h, expected 0x%08h", what, read_data, expected));
+  endtask
+
+  // domain access taken on scan_clk and left waiting for its stopped domain at the fall
+  task automatic outstanding_check(bit write, bit [11:0] address, bit [31:0] data, bit [31:0] expected,
+                                   real phase_ns);
+    string     what = $sformatf("%s of 0x%03h outstanding when test_mode fell %0.3f ns past a pclk edge",
+                                write ? "write" : "read", address, phase_ns);
+    int        last_edge = (phase_ns > apb_period - EXIT_CLOSE_NS ? 7 : 6) + APB_CYCLES_MAX;
+    bit [31:0] read_data;
+    bit        error;
+    int        done_edge;
+    test_mode = 1'b1;
+    wait_ns(100.0);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = data;
+    scan_pulse();
+    apb_penable = 1'b1;
+    repeat (2)
+      scan_pulse();
+    if (apb_pready === 1'b1)
+      fail($sformatf("%s: answered with its domain stopped", what));
+    leave_test_mode(phase_ns, 0.0);
+    @(negedge pclk);
+    exit_ready(last_edge, read_data, error, done_edge);
+    if (done_edge == 0) begin
+      fail($sformatf("%s: never answered, pready low up to edge %0d", what, last_edge));
+      return;
+    end
+    note($sformatf("%s completed at edge %0d", what, done_edge));
+    if (error)
+      fail($sformatf("%s: answered with pslverr", what));
+    if (read_data != expected)
+      fail($sformatf("%s: prdata 0x%08h, expected 0x%08h", what, read_data, expected));
+  endtask
+
   task automatic run_test_mode();
     bit [31:0]  settings [4];
     bit [31:0]  data;
@@ -3454,6 +3624,12 @@
     bit [287:0] kept;
     int         context_index;
     int         second_latency;
+    bit [31:0]  enable;
+    bit [31:0]  enable_kept;
+    bit [31:0]  select_kept;
+    real        fall_phase [7] = '{0.25, 2.5, 4.75, 5.25, 7.5, 9.25, 9.999};
+    real        release_ns [3] = '{-1.0, 0.0, 1.0};
+    real        reset_phase [7] = '{1.25, 2.5, 4.75, 5.25, 7.5, 9.25, 9.999};   // over 1 ns, the earliest release
     valid_rate = 100;
     pin_gain = 4'($urandom_range(7));
     bring_up();
@@ -3547,6 +3723,55 @@
       fail($sformatf("latency after capture mode is %0d cycles, before it %0d", second_latency, latency));
     valid_rate = 100;
     wait_obs(400);
+
+    // TEST MODE EXITS
+    valid_rate = 0;
+    tracker_drain();
+    tracker_on = 1'b0;
+
+    // one access per fall, each after 100 ns in capture mode, with the falls spread over the pclk period
+    reg_read(ADDR_IRQ_ENABLE, enable_kept);
+    enable = enable_kept;
+    for (int k = 0; k <= 12; k++) begin
+      exit_check(1'b0, (k % 2) ? ADDR_IRQ_ENABLE : ADDR_ID, 32'h0, (k % 2) ? enable : ID_VALUE, k,
+                 fall_phase[(2 * k) % 7]);
+      enable = 32'(k + 1);
+      exit_check(1'b1, ADDR_IRQ_ENABLE, enable, 32'h0, k, fall_phase[(2 * k + 1) % 7]);
+      reg_expect(ADDR_IRQ_ENABLE, enable, 32'hFFFF_FFFF, "IRQ_ENABLE written after test_mode fell");
+    end
+
+    // rst_apb_n released around the fall, a read and a write set up in each cycle 0 to 6
+    foreach (release_ns[i]) begin
+      for (int k = 0; k <= 6; k++) begin
+        reg_write(ADDR_IRQ_ENABLE, 32'hA);
+        reset_exit_check(1'b0, (k % 2) ? ADDR_IRQ_ENABLE : ADDR_ID, 32'h0, (k % 2) ? 32'h0 : ID_VALUE, k,
+                         reset_phase[(2 * k + i) % 7], release_ns[i]);
+        if (k % 2 == 0)
+          reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after rst_apb_n held into test mode");
+        enable = 32'(k + 1);
+        reset_exit_check(1'b1, ADDR_IRQ_ENABLE, enable, 32'h0, k, reset_phase[(2 * k + i + 1) % 7], release_ns[i]);
+
+        // A release at or after the fall can still clear IRQ_ENABLE once the write has completed, so the write
+        // must hold where rst_apb_n rose before the fall, and may read 0 otherwise.
+        reg_read(ADDR_IRQ_ENABLE, data);
+        if (data != enable && !(release_ns[i] >= 0.0 && data == 32'h0))
+          fail($sformatf("IRQ_ENABLE is 0x%08h after 0x%08h written in cycle %0d, release %0.1f ns from the fall",
+                         data, enable, k, release_ns[i]));
+      end
+    end
+    reg_write(ADDR_IRQ_ENABLE, enable_kept);
+
+    // domain accesses outstanding at the fall
+    reg_read(ADDR_TAP_SELECT, select_kept);
+    outstanding_check(1'b1, ADDR_TAP_SELECT, 32'h105, 32'h0, 3.5);
+    reg_expect(ADDR_TAP_SELECT, 32'h105, 32'hFFFF_FFFF, "TAP_SELECT written across the fall of test_mode");
+    reg_write(ADDR_TAP_SELECT, select_kept);
+    outstanding_check(1'b0, ADDR_TEMP_BIN, 32'h0, 32'(bin_now), 8.0);
+    reg_expect(ADDR_TEMP_BIN, 32'(bin_now), 32'hFFFF_FFFF, "TEMP_BIN after a read across the fall of test_mode");
+    outstanding_check(1'b1, ADDR_P_INIT, FP_HALF, 32'h0, 9.999);
+    reg_expect(ADDR_P_INIT, FP_HALF, 32'hFFFF_FFFF, "P_INIT written across the fall of test_mode");
+    outstanding_check(1'b0, ADDR_P_INIT, 32'h0, FP_HALF, 0.25);
+    reg_write(ADDR_P_INIT, 32'h4000_0000);
   endtask
 
   // MAIN
