diff -ruN a/rtl/ffe_l12_vote.sv b/rtl/ffe_l12_vote.sv
--- a/rtl/ffe_l12_vote.sv
+++ b/rtl/ffe_l12_vote.sv
@@ -103,13 +103,19 @@
   assign fused_rd_addr = read_addr_q;
 
   // STORED ENTRY
-  // The second register carries no logic in this revision and sits beside the comparator.
+  // The second register, beside the comparator, takes the stored code raised by an eighth.
   logic [27:0] stored_q;
   logic [27:0] stored_near_q;
+  logic [13:0] margined;
+
+  ffe_stored_margin u_margin (
+    .code     (stored_q[27:14]),
+    .margined (margined)
+  );
 
   always_ff @(posedge gated_clk) begin
     stored_q <= fused_rd_data[27:0];
-    stored_near_q <= stored_q;
+    stored_near_q <= {margined, stored_q[13:0]};
   end
 
   // COMPARISON AND WINDOW ROWS
diff -ruN a/rtl/ffe_select_l0.sv b/rtl/ffe_select_l0.sv
--- a/rtl/ffe_select_l0.sv
+++ b/rtl/ffe_select_l0.sv
@@ -285,7 +285,8 @@
     logic [27:0] energy;                // stage 8
     logic [13:0] code_q;
     logic [27:0] read_data;             // stored read beside the macro
-    logic [27:0] read_hold;             // second register, no logic
+    logic [27:0] read_hold;             // second register, stored code raised by an eighth
+    logic [13:0] margined;
     logic [13:0] stored_coef [LINE];
     logic        greater_q;
     logic [LINE-1:0] greater_line;
@@ -337,6 +338,15 @@
     assign right = (COL == 0) ? (right_edge ? column_prev[2*ROW+1] : column_sum[2*ROW]) : column_sum[2*ROW+1];
     assign gathered = 28'(left) + 28'(middle) + 28'(right);
 
+    ffe_stored_margin u_margin (
+
+      .code     (read_data[27:14]),
+
+      .margined (margined)
+
+    );
+
+
     always_ff @(posedge lane_clk[p]) begin
       // Stages 1 to 3: expand and G0
       pixel[0] <= quad[12*p +: 12];
@@ -375,7 +385,7 @@
 
       // Stored entry
       read_data <= {bank_rd_data[32*p+14 +: 14], bank_rd_data[32*p +: 14]};
-      read_hold <= read_data;
+      read_hold <= {margined, read_data[13:0]};
 
       // Stage 10: comparison, write code and coefficients
       greater_q <= (code_q > stored_for[3-p]);
@@ -616,7 +626,8 @@
       logic [27:0] energy;              // stage 8
       logic [13:0] code_q;
       logic [27:0] read_data;           // stored read beside the macro
-      logic [27:0] read_hold;           // second register, no logic
+      logic [27:0] read_hold;           // second register, stored code raised by an eighth
+      logic [13:0] margined;
       logic [13:0] stored_coef [LINE];
       logic        greater_q;
       logic [LINE-1:0] greater_line;
@@ -635,6 +646,15 @@
       assign right = (COL == 0) ? (right_edge ? column_prev[2*ROW+1] : column_sum[2*ROW]) : column_sum[2*ROW+1];
       assign gathered = 28'(left) + 28'(middle) + 28'(right);
 
+      ffe_stored_margin u_margin (
+
+        .code     (read_data[27:14]),
+
+        .margined (margined)
+
+      );
+
+
       always_ff @(posedge lane_clk[COL]) begin
         // Stages 8 and 9: energy and code
         energy <= gathered;
@@ -642,7 +662,7 @@
 
         // Stored entry
         read_data <= {bank_rd_data[32*p+14 +: 14], bank_rd_data[32*p +: 14]};
-        read_hold <= read_data;
+        read_hold <= {margined, read_data[13:0]};
 
         // Stage 10: comparison, write code and coefficients
         greater_q <= (code_q > stored_for[3-p]);
diff -ruN a/rtl/ffe_stored_margin.sv b/rtl/ffe_stored_margin.sv
--- a/rtl/ffe_stored_margin.sv
+++ b/rtl/ffe_stored_margin.sv
@@ -0,0 +1,55 @@
+// Stored energy code raised by an eighth, for the comparison of change order CO-1.
+module ffe_stored_margin (
+  input  logic [13:0] code,
+  output logic [13:0] margined
+);
+
+  logic [4:0]  exponent;
+  logic [10:0] mantissa;
+  logic [10:0] addend;
+  logic [9:0]  bit_generate;
+  logic [10:0] bit_propagate;
+  logic [9:0]  group_generate;          // carry out of bits 0 to i
+  logic [9:0]  group_propagate;
+  logic [10:0] raised;
+  logic [4:0]  exponent_next;
+
+  // Exponent 0 holds the energy itself; above it the leading one is restored
+  assign exponent = code[13:9];
+  assign mantissa = (exponent == 5'd0) ? {2'd0, code[8:0]} : {2'd1, code[8:0]};
+  assign addend = 11'(mantissa >> 3);
+
+  // Carries by a prefix tree, four levels for ten bits
+  assign bit_generate = mantissa[9:0] & addend[9:0];
+  assign bit_propagate = mantissa ^ addend;
+
+  always_comb begin
+    group_generate = bit_generate;
+    group_propagate = bit_propagate[9:0];
+    for (int level = 0; level < 4; level++) begin
+      for (int i = 0; i < 10; i++) begin
+        if (i[level]) begin
+          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
+          group_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
+        end
+      end
+    end
+  end
+
+  assign raised = bit_propagate ^ {group_generate, 1'b0};
+
+  // A carry out of the mantissa shifts it right and raises the exponent. The raised exponent is formed
+  // beside the adder, so that the carry only selects.
+  assign exponent_next = exponent + 5'd1;
+
+  always_comb begin
+    if (exponent == 5'd0) begin
+      margined = {4'd0, raised[9:0]};
+    end else if (raised[10]) begin
+      margined = {exponent_next, raised[9:1]};
+    end else begin
+      margined = {exponent, raised[8:0]};
+    end
+  end
+
+endmodule
