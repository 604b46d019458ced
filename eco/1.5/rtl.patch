--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -37,6 +37,7 @@
 );
 
     localparam [31:0] ID = 32'h4F52_5851;
+    localparam [3:0]  REVISION = 4'd1;  // metal revision: release 1.5
 
     localparam [7:0] ADDR_ID            = 8'h00;
     localparam [7:0] ADDR_CONFIG        = 8'h04;
@@ -88,36 +89,44 @@
     wire refuse     = ~(local_hit | obs_hit | kal_hit) | obs_refuse | kal_refuse;
 
     // PCLK REGISTERS
-    reg  [3:0]  irq_status;
-    reg  [3:0]  irq_enable;
+    // IRQ_STATUS[4] is set at the edge after DOMAIN_STATUS goes from showing a fast domain in reset to
+    // showing none, so domain_reset_last holds DOMAIN_STATUS's two bits ORed from the edge before.
+    reg  [4:0]  irq_status;
+    reg  [4:0]  irq_enable;
+    reg         domain_reset_last;
     reg  [31:0] local_rdata;
     wire [3:0]  events;
+    wire        domain_in_reset = obs_reset_seen | kal_reset_seen;
+    wire        domain_reset_end = domain_reset_last & ~domain_in_reset;
     wire        local_write = setup & local_hit & pwrite;
 
     always @(*) begin
         case (paddr[7:0])
             ADDR_ID:            local_rdata = ID;
-            ADDR_CONFIG:        local_rdata = TAPS;
+            ADDR_CONFIG:        local_rdata = {24'b0, REVISION, 4'b0} | TAPS;
             ADDR_DOMAIN_STATUS: local_rdata = {30'b0, kal_reset_seen, obs_reset_seen};
-            ADDR_IRQ_STATUS:    local_rdata = {28'b0, irq_status};
-            ADDR_IRQ_ENABLE:    local_rdata = {28'b0, irq_enable};
+            ADDR_IRQ_STATUS:    local_rdata = {27'b0, irq_status};
+            ADDR_IRQ_ENABLE:    local_rdata = {27'b0, irq_enable};
             default:            local_rdata = 32'b0;
         endcase
     end
 
     always @(posedge pclk) begin
         if (prst) begin
-            irq_status <= 4'b0;
-            irq_enable <= 4'b0;
-            irq        <= 1'b0;
+            irq_status        <= 5'b0;
+            irq_enable        <= 5'b0;
+            domain_reset_last <= 1'b0;
+            irq               <= 1'b0;
         end else begin
+            domain_reset_last <= domain_in_reset;
+
             if (local_write && paddr[7:0] == ADDR_IRQ_STATUS)
-                irq_status <= (irq_status & ~pwdata[3:0]) | events;
+                irq_status <= (irq_status & ~pwdata[4:0]) | {domain_reset_end, events};
             else
-                irq_status <= irq_status | events;
+                irq_status <= irq_status | {domain_reset_end, events};
 
             if (local_write && paddr[7:0] == ADDR_IRQ_ENABLE)
-                irq_enable <= pwdata[3:0];
+                irq_enable <= pwdata[4:0];
 
             irq <= |(irq_status & irq_enable);
         end
