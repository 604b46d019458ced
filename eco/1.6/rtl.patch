--- a/rtl/apb_event.v
+++ b/rtl/apb_event.v
@@ -9,18 +9,35 @@
 );
 
     reg  toggle;
+    reg  waiting;       // events held while a toggle is outstanding
+    wire toggle_back;
     wire toggle_seen;
     reg  toggle_late;
     reg  toggle_last;
 
     // DOMAIN SIDE
+    // A toggle stays outstanding until its copy from the pclk side returns, and the events that come meanwhile
+    // wait as one toggle. Two toggles between two pclk samples would otherwise cancel.
+    wire outstanding = toggle ^ toggle_back;
+    wire send        = (pulse | waiting) & ~outstanding;
+
     always @(posedge clk) begin
-        if (rst)
-            toggle <= 1'b0;
-        else if (pulse)
-            toggle <= ~toggle;
+        if (rst) begin
+            toggle  <= 1'b0;
+            waiting <= 1'b0;
+        end else begin
+            if (send)
+                toggle <= ~toggle;
+            waiting <= (pulse | waiting) & outstanding;
+        end
     end
 
+    sync_bit u_toggle_back_sync (
+        .clk (clk),
+        .d   (toggle_late),
+        .q   (toggle_back)
+    );
+
     // PCLK SIDE
     sync_bit u_toggle_sync (
         .clk (pclk),
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -37,7 +37,7 @@
 );
 
     localparam [31:0] ID = 32'h4F52_5851;
-    localparam [3:0]  REVISION = 4'd1;  // metal revision: release 1.5
+    localparam [3:0]  REVISION = 4'd2;  // release 1.6
 
     localparam [7:0] ADDR_ID            = 8'h00;
     localparam [7:0] ADDR_CONFIG        = 8'h04;
--- a/rtl/capture_write.v
+++ b/rtl/capture_write.v
@@ -85,6 +85,10 @@
     wire started    = count != 8'd0;
     wire discard    = capturing & (started ? ~pair_ok : both_valid & x_flag);
 
+    // A capture that has taken no pair yet ends with its request, so cap_continuous cleared
+    // before the first pair, or after a discard, leaves nothing armed.
+    wire withdraw   = armed & ~request & ~started & ~pair_write;
+
     always @(posedge clk) begin
         if (rst) begin
             pending     <= 1'b0;
@@ -111,6 +115,9 @@
                 armed             <= 1'b1;
                 fill_bank         <= arm_bank;
                 enable[arm_bank]  <= 1'b1;
+            end else if (withdraw) begin
+                armed             <= 1'b0;
+                enable[fill_bank] <= 1'b0;
             end else if (last_pair) begin
                 armed             <= 1'b0;
                 enable[fill_bank] <= 1'b0;
--- a/rtl/kalman.v
+++ b/rtl/kalman.v
@@ -94,6 +94,7 @@
     wire         command_waiting;
     wire         command_allow;
     wire         init_busy;
+    wire         store_running;
     wire         read_busy;
     wire [287:0] state_read;
 
@@ -142,6 +143,7 @@
         .command_context (command_context),
         .bank_active     (bank_active),
         .init_busy       (init_busy),
+        .store_running   (store_running),
         .read_busy       (read_busy),
         .update_stored   (update_stored),
         .update_dropped  (update_dropped),
@@ -287,6 +289,7 @@
         .init_busy       (init_busy),
         .read_busy       (read_busy),
         .command_waiting (command_waiting),
+        .store_running   (store_running),
         .state_read      (state_read)
     );
 
--- a/rtl/kalman_regs.v
+++ b/rtl/kalman_regs.v
@@ -24,6 +24,7 @@
     // STATUS AND EVENTS
     input  wire         bank_active,
     input  wire         init_busy,
+    input  wire         store_running,
     input  wire         read_busy,
     input  wire         update_stored,
     input  wire         update_dropped,
@@ -68,7 +69,6 @@
             enable <= 1'b0;
             q      <= 32'd0;
             r      <= 32'd0;
-            p_init <= 32'd0;
             s_min  <= 32'h3380_0000;
         end else begin
             if (written(KAL_CTRL))
@@ -77,13 +77,22 @@
                 q <= reg_wdata;
             if (written(R))
                 r <= reg_wdata;
-            if (written(P_INIT))
-                p_init <= reg_wdata;
             if (written(S_MIN))
                 s_min <= reg_wdata;
         end
     end
 
+    // An init store that the reset meets writes its last words from P_INIT, so the reset clears P_INIT only
+    // once the started store has ended, a few cycles into the reset.
+    always @(posedge clk) begin
+        if (rst) begin
+            if (~store_running)
+                p_init <= 32'd0;
+        end else if (written(P_INIT)) begin
+            p_init <= reg_wdata;
+        end
+    end
+
     // COMMANDS
     assign init_request    = written(INIT_COMMAND);
     assign init_all        = reg_wdata[8];
--- a/rtl/kalman_state.v
+++ b/rtl/kalman_state.v
@@ -26,6 +26,7 @@
     output wire         init_busy,
     output wire         read_busy,
     output wire         command_waiting,
+    output wire         store_running,
     output reg  [287:0] state_read
 );
 
@@ -58,6 +59,7 @@
     assign init_busy       = init_pending | (writing & write_init_q);
     assign read_busy       = read_pending | reading | read_capture;
     assign command_waiting = init_pending | read_pending | writing | reading | read_capture;
+    assign store_running   = writing;
 
     always @(posedge clk) begin
         if (rst) begin
--- a/rtl/tap_manager.v
+++ b/rtl/tap_manager.v
@@ -43,6 +43,7 @@
     reg       engine_taken;
     reg [5:0] pending_context;
     reg [3:0] current_gain;
+    reg       release_reload;
 
     // ACCESS SELECT
     // One access per cycle: an unflagged reload, then the prefetch, then
@@ -58,7 +59,10 @@
     wire pick_write       = pick_upload & upload_write_request;
     wire pick_read        = pick_upload & ~upload_write_request & upload_read_request;
     wire engine_store     = pick_engine & accept_engine_taps;
-    wire [5:0] reload_context = {temp_bin, current_gain};
+    // The reload at release takes the gain that ingress holds, which the first announcement compares with.
+    // current_gain follows it one register later and would miss a change in the reset's last cycle.
+    wire [3:0] reload_gain    = release_reload ? announce_gain : current_gain;
+    wire [5:0] reload_context = {temp_bin, reload_gain};
 
     reg [5:0] access_context;
 
@@ -234,6 +238,7 @@
     always @(posedge clk) begin
         if (rst) begin
             reload_request <= 1'b1;
+            release_reload <= 1'b1;
             bin_hold       <= 1'b0;
         end else begin
             if (reload_cause)
@@ -241,6 +246,9 @@
             else if (pick_reload)
                 reload_request <= 1'b0;
 
+            if (pick_reload)
+                release_reload <= 1'b0;
+
             if (temp_bin_write & change_open)
                 bin_hold <= 1'b1;
             else if (bin_release)
