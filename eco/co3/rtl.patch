diff -ruN a/rtl/ffe_l12_vote.sv b/rtl/ffe_l12_vote.sv
--- a/rtl/ffe_l12_vote.sv
+++ b/rtl/ffe_l12_vote.sv
@@ -103,7 +103,7 @@
   assign fused_rd_addr = read_addr_q;
 
   // STORED ENTRY
-  // The second register, beside the comparator, takes the stored code raised by an eighth.
+  // The second register, beside the comparator, takes the stored code raised by a quarter.
   logic [27:0] stored_q;
   logic [27:0] stored_near_q;
   logic [13:0] margined;
diff -ruN a/rtl/ffe_ring_node.sv b/rtl/ffe_ring_node.sv
--- a/rtl/ffe_ring_node.sv
+++ b/rtl/ffe_ring_node.sv
@@ -33,7 +33,7 @@
   localparam logic [3:0] ADDR_STATUS = 4'd3;
   localparam logic [3:0] ADDR_LAST_DEPTH = 4'd4;
   localparam logic [3:0] ADDR_CLAMP = 4'd5;
-  localparam logic [7:0] IDENT_VALUE = 8'hF1;
+  localparam logic [7:0] IDENT_VALUE = 8'hF3;
 
   logic       data_beat;
   logic       execute_here;
diff -ruN a/rtl/ffe_select_l0.sv b/rtl/ffe_select_l0.sv
--- a/rtl/ffe_select_l0.sv
+++ b/rtl/ffe_select_l0.sv
@@ -285,7 +285,7 @@
     logic [27:0] energy;                // stage 8
     logic [13:0] code_q;
     logic [27:0] read_data;             // stored read beside the macro
-    logic [27:0] read_hold;             // second register, stored code raised by an eighth
+    logic [27:0] read_hold;             // second register, stored code raised by a quarter
     logic [13:0] margined;
     logic [13:0] stored_coef [LINE];
     logic        greater_q;
@@ -626,7 +626,7 @@
       logic [27:0] energy;              // stage 8
       logic [13:0] code_q;
       logic [27:0] read_data;           // stored read beside the macro
-      logic [27:0] read_hold;           // second register, stored code raised by an eighth
+      logic [27:0] read_hold;           // second register, stored code raised by a quarter
       logic [13:0] margined;
       logic [13:0] stored_coef [LINE];
       logic        greater_q;
diff -ruN a/rtl/ffe_stored_margin.sv b/rtl/ffe_stored_margin.sv
--- a/rtl/ffe_stored_margin.sv
+++ b/rtl/ffe_stored_margin.sv
@@ -1,4 +1,4 @@
-// Stored energy code raised by an eighth, for the comparison of change order CO-1.
+// Stored energy code raised by a quarter, for the comparison of change orders CO-1 and CO-3.
 module ffe_stored_margin (
   input  logic [13:0] code,
   output logic [13:0] margined
@@ -17,7 +17,7 @@
   // Exponent 0 holds the energy itself; above it the leading one is restored
   assign exponent = code[13:9];
   assign mantissa = (exponent == 5'd0) ? {2'd0, code[8:0]} : {2'd1, code[8:0]};
-  assign addend = 11'(mantissa >> 3);
+  assign addend = 11'(mantissa >> 2);
 
   // Carries by a prefix tree, four levels for ten bits
   assign bit_generate = mantissa[9:0] & addend[9:0];
