Release 1.1, RTL: the APB slave answers every access.

An access whose setup phase fell while the register clock was moving back from scan_clk to pclk
after test mode was never answered in release 1.0, because the slave took an access only in its
setup phase, or in its access phase in the first cycle after its own reset. The slave now takes
an access at the first edge that sees psel with pready low and no access outstanding, and the
register that marked the first cycle after reset goes. Applied by make to a copy of rtl/ in
build/eco/src (make eco_src); rtl/ stays as released in 1.0.

--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -73,10 +73,12 @@
     wire [31:0] kal_response;
 
     // DECODE
-    // In the first cycle after this side's reset an access is also taken in its access phase,
-    // because one held through the reset had its setup phase while the slave was in reset.
-    reg  reset_exit;
-    wire setup      = psel & (~penable | reset_exit) & ~pready & ~busy;
+    // An access is taken at the first edge that sees psel with no access outstanding and pready
+    // low. That is its setup phase, or its access phase where the setup phase passed while this
+    // clock did not run or the slave was in reset: after this side's reset, and while the clock
+    // moves back from scan_clk to pclk after test mode. penable is therefore not needed, since a
+    // compliant master never holds an access phase that this slave has already answered.
+    wire setup      = psel & ~pready & ~busy;
     wire aligned    = paddr[1:0] == 2'b00;
     wire local_hit  = aligned & (paddr[11:8] == 4'h0) & (paddr[7:0] <= ADDR_IRQ_ENABLE);
     wire obs_hit    = aligned & (paddr[11:8] == 4'h1);
@@ -168,10 +170,6 @@
     wire start             = busy & ~sent & target_idle;
 
     always @(posedge pclk) begin
-        reset_exit <= prst;
-    end
-
-    always @(posedge pclk) begin
         if (prst) begin
             busy         <= 1'b0;
             target_kal   <= 1'b0;
