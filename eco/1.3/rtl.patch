--- a/rtl/fir_tap.v
+++ b/rtl/fir_tap.v
@@ -16,28 +16,54 @@
     output reg  [27:0] partial_out_q
 );
 
-    // I2 OPERAND REGISTERS
-    reg [11:0] operand_i;
-    reg [11:0] operand_q;
+    // I2 BOOTH DIGITS
+    // The samples are recoded ahead of the operand registers, so M1 starts from the digits.
+    // A sample held off by the enable recodes to all-zero digits, as a zero operand does.
+    wire [5:0] sample_negative_i;
+    wire [5:0] sample_single_i;
+    wire [5:0] sample_double_i;
+    wire [5:0] sample_negative_q;
+    wire [5:0] sample_single_q;
+    wire [5:0] sample_double_q;
+
+    fir_booth_encoder u_encode_i (
+        .operand  (sample_i),
+        .negative (sample_negative_i),
+        .single   (sample_single_i),
+        .double   (sample_double_i)
+    );
+
+    fir_booth_encoder u_encode_q (
+        .operand  (sample_q),
+        .negative (sample_negative_q),
+        .single   (sample_single_q),
+        .double   (sample_double_q)
+    );
+
+    reg [5:0] negative_i;
+    reg [5:0] single_i;
+    reg [5:0] double_i;
+    reg [5:0] negative_q;
+    reg [5:0] single_q;
+    reg [5:0] double_q;
 
     always @(posedge clk) begin
-        operand_i <= sample_i & {12{sample_enable}};
-        operand_q <= sample_q & {12{sample_enable}};
+        negative_i <= sample_negative_i & {6{sample_enable}};
+        single_i   <= sample_single_i & {6{sample_enable}};
+        double_i   <= sample_double_i & {6{sample_enable}};
+        negative_q <= sample_negative_q & {6{sample_enable}};
+        single_q   <= sample_single_q & {6{sample_enable}};
+        double_q   <= sample_double_q & {6{sample_enable}};
     end
 
     // COEFFICIENT REGISTERS
-    reg        swap_now;
+    // M1 reads one register. It takes the shadow's next value at the edge that starts the swap
+    // cycle, so a write that lands at that edge is in the flagged sample's products.
     reg [47:0] shadow;
-    reg [47:0] active;
+    reg [47:0] coefficient;
     wire       shadow_clk;
-    wire       active_clk;
-
-    always @(posedge clk) begin
-        if (rst)
-            swap_now <= 1'b0;
-        else
-            swap_now <= coef_swap;
-    end
+    wire       coefficient_clk;
+    wire [47:0] shadow_next = coef_load ? {coef_conj, coef_direct} : shadow;
 
     clock_gate u_shadow_gate (
         .clk     (clk),
@@ -50,48 +76,23 @@
         shadow <= {coef_conj, coef_direct};
     end
 
-    clock_gate u_active_gate (
+    clock_gate u_coefficient_gate (
         .clk     (clk),
-        .en      (swap_now),
+        .en      (coef_swap & ~rst),
         .test_en (scan_en),
-        .gclk    (active_clk)
+        .gclk    (coefficient_clk)
     );
 
-    always @(posedge active_clk) begin
-        active <= shadow;
+    always @(posedge coefficient_clk) begin
+        coefficient <= shadow_next;
     end
 
-    // The swap is registered here to keep the broadcast off the M1 path, so in
-    // the swap cycle the flagged sample's products take the shadow set directly.
-    wire [47:0] coefficient = swap_now ? shadow : active;
-
     wire [11:0] direct_real = coefficient[11:0];
     wire [11:0] direct_imag = coefficient[23:12];
     wire [11:0] conj_real   = coefficient[35:24];
     wire [11:0] conj_imag   = coefficient[47:36];
 
     // M1 PRODUCTS
-    wire [5:0] negative_i;
-    wire [5:0] single_i;
-    wire [5:0] double_i;
-    wire [5:0] negative_q;
-    wire [5:0] single_q;
-    wire [5:0] double_q;
-
-    fir_booth_encoder u_encode_i (
-        .operand  (operand_i),
-        .negative (negative_i),
-        .single   (single_i),
-        .double   (double_i)
-    );
-
-    fir_booth_encoder u_encode_q (
-        .operand  (operand_q),
-        .negative (negative_q),
-        .single   (single_q),
-        .double   (double_q)
-    );
-
     // I takes hr xi + gr xi and gi xq - hi xq
     wire [25:0] i_from_i_sum;
     wire [25:0] i_from_i_carry;
