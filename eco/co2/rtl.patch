diff -ruN a/rtl/ffe_clamp_queue.sv b/rtl/ffe_clamp_queue.sv
--- a/rtl/ffe_clamp_queue.sv
+++ b/rtl/ffe_clamp_queue.sv
@@ -0,0 +1,83 @@
+// Clamp marks of the quads in the output queue, so that a clamp counts when its quad reaches the port.
+module ffe_clamp_queue (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       write_valid,
+  input  logic [2:0] count,
+  input  logic [2:0] read_pointer,
+  input  logic [2:0] write_pointer,
+  input  logic       skid_valid,
+  input  logic       clamp,             // the quad written in the cycle before clamped
+  output logic       clamp_presented    // a clamped quad is on out_data for its first cycle
+);
+
+  localparam int DEPTH = 5;
+
+  logic             queued;
+  logic             queue_pop;
+  logic             bypass;
+  logic             write_memory;
+  logic [DEPTH-1:0] entry_marks;
+  logic [DEPTH-1:0] entry_now;
+  logic             entry_written;
+  logic [2:0]       written_pointer;
+  logic             head_now;
+  logic             skid_mark;
+  logic             skid_now;
+  logic             skid_written;
+  logic             offer_mark;        // mark of the quad offered to the port register in the cycle before
+  logic             offer_written;
+  logic             offer_any;         // a quad was offered to the port register in the cycle before
+  logic             port_first;
+  logic             port_now;
+
+  // QUEUE MOVES
+  // The same terms as the queue's own, from its registers.
+  assign queued = count != 3'd0;
+  assign queue_pop = (write_valid | queued) & ~skid_valid;
+  assign bypass = write_valid & ~queued & ~skid_valid;
+  assign write_memory = write_valid & ~bypass;
+
+  // MARKS AS THEY STAND
+  // The clamp test is a cycle behind its quad, so the place written in the cycle before takes the
+  // test's result directly. A quad written into an empty queue goes on to the skid register and
+  // the port in the same cycle, so the skid's mark and the port's offer take it directly too.
+  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
+    assign entry_now[i] = (entry_written && written_pointer == 3'(i)) ? clamp : entry_marks[i];
+  end
+
+  assign head_now = queued & entry_now[read_pointer];
+  assign skid_now = skid_written ? clamp : skid_mark;
+
+  // PORT MARK
+  // The marks never see out_ready, which arrives late in the cycle. A quad offered to the port
+  // register that is not in the skid register now was taken by the port, and this is its first
+  // cycle there. Only that cycle needs the port's mark, so the offered mark serves as it.
+  assign port_first = offer_any & ~skid_valid;
+  assign port_now = offer_written ? clamp : offer_mark;
+  assign clamp_presented = port_first & port_now;
+
+  // MARK REGISTERS
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      entry_marks <= '0;
+      entry_written <= 1'b0;
+      written_pointer <= 3'd0;
+      skid_mark <= 1'b0;
+      skid_written <= 1'b0;
+      offer_mark <= 1'b0;
+      offer_written <= 1'b0;
+      offer_any <= 1'b0;
+    end else begin
+      entry_marks <= entry_now;
+      entry_written <= write_memory;
+      written_pointer <= write_pointer;
+      skid_mark <= queue_pop ? head_now : skid_now;
+      skid_written <= bypass;
+      offer_mark <= skid_valid ? skid_now : head_now;
+      offer_written <= ~skid_valid & bypass;
+      offer_any <= skid_valid | queue_pop;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/ffe_clamp_report.sv b/rtl/ffe_clamp_report.sv
--- a/rtl/ffe_clamp_report.sv
+++ b/rtl/ffe_clamp_report.sv
@@ -0,0 +1,45 @@
+// Core side of the clamp flag: a clamp raises a request level that holds until the ring acknowledges it.
+module ffe_clamp_report (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic clamp,                   // a clamped quad reached out_data
+  input  logic ring_live,               // ring registers out of reset
+  output logic clamp_req,
+  input  logic clamp_ack
+);
+
+  logic ack_synced;
+  logic live_synced;
+  logic pending;
+  logic send;
+
+  ffe_sync #(.WIDTH(2)) u_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     ({clamp_ack, ring_live}),
+    .q     ({ack_synced, live_synced})
+  );
+
+  // A clamp during a transfer goes with the next one. While the ring is in reset, and until it is
+  // seen out of it, the request stays low and clamps are dropped, so that a ring reset leaves no
+  // request behind that would set the flag after it.
+  assign send = live_synced && !clamp_req && !ack_synced && (pending || clamp);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamp_req <= 1'b0;
+      pending <= 1'b0;
+    end else if (!live_synced) begin
+      clamp_req <= 1'b0;
+      pending <= 1'b0;
+    end else begin
+      if (send) begin
+        clamp_req <= 1'b1;
+      end else if (ack_synced) begin
+        clamp_req <= 1'b0;
+      end
+      pending <= (pending || clamp) && !send;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/ffe_collapse.sv b/rtl/ffe_collapse.sv
--- a/rtl/ffe_collapse.sv
+++ b/rtl/ffe_collapse.sv
@@ -26,7 +26,10 @@
   output logic         out_valid,
   input  logic         out_ready,
   output logic [47:0]  out_data,
-  output logic         out_tile_start
+  output logic         out_tile_start,
+
+  // clamp flag
+  output logic         clamp
 );
 
   localparam int CREDITS = 5;          // quads between the L0 accept and the skid register
@@ -384,6 +387,9 @@
   // L0 EXPAND
   logic [107:0] l0_window_bits;
   logic [47:0]  l0_pixels;
+  logic [3:0]   l0_out_of_range;
+  logic [3:0]   clamp_pixels;           // pixels of the last quad written that clamped
+  logic         clamp_formed;
 
   for (genvar i = 0; i < 3; i++) begin : g_l0_pack_row
     for (genvar j = 0; j < 3; j++) begin : g_l0_pack_column
@@ -395,21 +401,35 @@
     .clk    (gated_clk),
     .window (l0_window_bits),
     .coef   (l0_s1_coef),
-    .pixels (l0_pixels)
+    .pixels       (l0_pixels),
+    .out_of_range (l0_out_of_range)
   );
 
+  // Each pixel's test is registered, so that the four meet a cycle after their quad is written.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamp_pixels <= 4'd0;
+    end else begin
+      clamp_pixels <= l0_s4_valid ? l0_out_of_range : 4'd0;
+    end
+  end
+
+  assign clamp_formed = |clamp_pixels;
+
   // OUTPUT QUEUE
   ffe_collapse_output u_output (
-    .clk            (clk),
-    .gated_clk      (gated_clk),
-    .rst_n          (rst_n),
-    .write_valid    (l0_s4_valid),
-    .write_data     ({l0_s4_first, l0_pixels}),
-    .queue_pop      (queue_pop),
-    .out_valid      (out_valid),
-    .out_ready      (out_ready),
-    .out_data       (out_data),
-    .out_tile_start (out_tile_start)
+    .clk             (clk),
+    .gated_clk       (gated_clk),
+    .rst_n           (rst_n),
+    .write_valid     (l0_s4_valid),
+    .write_data      ({l0_s4_first, l0_pixels}),
+    .queue_pop       (queue_pop),
+    .out_valid       (out_valid),
+    .out_ready       (out_ready),
+    .out_data        (out_data),
+    .out_tile_start  (out_tile_start),
+    .clamp           (clamp_formed),
+    .clamp_presented (clamp)
   );
 
 endmodule
diff -ruN a/rtl/ffe_collapse_output.sv b/rtl/ffe_collapse_output.sv
--- a/rtl/ffe_collapse_output.sv
+++ b/rtl/ffe_collapse_output.sv
@@ -9,7 +9,9 @@
   output logic        out_valid,
   input  logic        out_ready,
   output logic [47:0] out_data,
-  output logic        out_tile_start
+  output logic        out_tile_start,
+  input  logic        clamp,          // the quad written in the cycle before clamped
+  output logic        clamp_presented
 );
 
   localparam int DEPTH = 5;
@@ -113,6 +115,19 @@
   end
 
   // The collapse issues a quad only against a free place, so the queue never overflows.
+  // CLAMP MARKS
+  ffe_clamp_queue u_clamp_queue (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .write_valid     (write_valid),
+    .count           (count),
+    .read_pointer    (read_pointer),
+    .write_pointer   (write_pointer),
+    .skid_valid      (skid_valid),
+    .clamp           (clamp),
+    .clamp_presented (clamp_presented)
+  );
+
   always_ff @(posedge clk) begin
     if (write_memory) begin
       assert (count < 3'(DEPTH));
diff -ruN a/rtl/ffe_collapse_quad.sv b/rtl/ffe_collapse_quad.sv
--- a/rtl/ffe_collapse_quad.sv
+++ b/rtl/ffe_collapse_quad.sv
@@ -3,7 +3,8 @@
   input  logic         clk,
   input  logic [107:0] window,
   input  logic [55:0]  coef,
-  output logic [47:0]  pixels
+  output logic [47:0]  pixels,
+  output logic [3:0]   out_of_range     // pixels whose registered sum lies outside 0 to 4095
 );
 
   // VERTICAL TAPS
@@ -79,6 +80,7 @@
     end
 
     assign pixels[12*q +: 12] = sum_q[20] ? 12'd0 : (sum_q[19:18] != 2'b00) ? 12'd4095 : sum_q[17:6];
+    assign out_of_range[q] = sum_q[20] | sum_q[19] | sum_q[18];
   end
 
 endmodule
diff -ruN a/rtl/ffe_ring_node.sv b/rtl/ffe_ring_node.sv
--- a/rtl/ffe_ring_node.sv
+++ b/rtl/ffe_ring_node.sv
@@ -19,7 +19,12 @@
   // STATUS HANDSHAKE
   input  logic       status_req,
   output logic       status_ack,
-  input  logic [8:0] status_word    // {flags, frames}
+  input  logic [8:0] status_word,   // {flags, frames}
+
+  // CLAMP FLAG
+  input  logic       clamp_req,
+  output logic       clamp_ack,
+  output logic       ring_live
 );
 
   localparam logic [3:0] ADDR_IDENT = 4'd0;
@@ -27,6 +32,7 @@
   localparam logic [3:0] ADDR_DEPTH = 4'd2;
   localparam logic [3:0] ADDR_STATUS = 4'd3;
   localparam logic [3:0] ADDR_LAST_DEPTH = 4'd4;
+  localparam logic [3:0] ADDR_CLAMP = 4'd5;
   localparam logic [7:0] IDENT_VALUE = 8'hF1;
 
   logic       data_beat;
@@ -61,6 +67,11 @@
   logic [3:0] status_set;
   logic [3:0] status_clear;
 
+  logic       clamp_req_synced;
+  logic       clamp_set;
+  logic       clamp_clear;
+  logic       clamp_flag;
+
   // PACKET FRAMING
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -103,6 +114,7 @@
       ADDR_DEPTH: read_value = {4'd0, depth};
       ADDR_STATUS: read_value = {4'd0, status_flags};
       ADDR_LAST_DEPTH: read_value = {3'd0, last_depth};
+      ADDR_CLAMP: read_value = {7'd0, clamp_flag};
       default: read_value = 8'd0;
     endcase
   end
@@ -145,6 +157,8 @@
     end
   end
 
+  assign ring_live = registers_live;
+
   ffe_clock_gate u_register_gate (
     .clk         (ring_clk),
     .enable      (register_update || !registers_live),
@@ -249,4 +263,27 @@
     end
   end
 
+  // CLAMP FLAG
+  // On ring_clk itself rather than the register gate. A set from the core wins over a write of 1
+  // in the same cycle, and no clear crosses to the core.
+  ffe_sync u_clamp_sync (
+    .clk   (ring_clk),
+    .rst_n (ring_rst_n),
+    .d     (clamp_req),
+    .q     (clamp_req_synced)
+  );
+
+  assign clamp_set = clamp_req_synced && !clamp_ack;
+  assign clamp_clear = register_write && execute_address == ADDR_CLAMP && ring_in_data[0];
+
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      clamp_ack <= 1'b0;
+      clamp_flag <= 1'b0;
+    end else begin
+      clamp_ack <= clamp_req_synced;
+      clamp_flag <= (clamp_flag && !clamp_clear) || clamp_set;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/mitre_ffe.sv b/rtl/mitre_ffe.sv
--- a/rtl/mitre_ffe.sv
+++ b/rtl/mitre_ffe.sv
@@ -142,6 +142,12 @@
   logic            status_ack;
   logic [8:0]      status_word;
 
+  // Clamp flag
+  logic            clamp;
+  logic            clamp_req;
+  logic            clamp_ack;
+  logic            ring_live;
+
   // SRAM ports
   logic [1:0]      ib_en0;
   logic [1:0][8:0] ib_addr0;
@@ -373,7 +379,17 @@
     .out_valid       (out_valid),
     .out_ready       (out_ready),
     .out_data        (out_data),
-    .out_tile_start  (out_tile_start)
+    .out_tile_start  (out_tile_start),
+    .clamp           (clamp)
+  );
+
+  ffe_clamp_report u_clamp_report (
+    .clk       (clk),
+    .rst_n     (core_rst_n),
+    .clamp     (clamp),
+    .ring_live (ring_live),
+    .clamp_req (clamp_req),
+    .clamp_ack (clamp_ack)
   );
 
   // REGISTER RING
@@ -409,7 +425,10 @@
     .core_ready     (core_ready),
     .status_req     (status_req),
     .status_ack     (status_ack),
-    .status_word    (status_word)
+    .status_word    (status_word),
+    .clamp_req      (clamp_req),
+    .clamp_ack      (clamp_ack),
+    .ring_live      (ring_live)
   );
 
   // INPUT BUFFERS
