`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_HALF_NS = 6.6665;   // 75 MHz
  localparam real RING_HALF_NS = 20.0;    // 25 MHz
  localparam int  RESET_CYCLES = 4;       // minimum length in cycles of each clock

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [47:0] in_data = '0;
  logic        in_tile_start = 1'b0;
  logic        in_last_frame = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [47:0] out_data;
  logic        out_tile_start;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  bit          checking;
  int          core_checks;
  int          ring_checks;
  int          unknowns;
  int          accepted;
  int          delivered;
  bit          ready_seen;

  mitre_ffe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_tile_start  (in_tile_start),
    .in_last_frame  (in_last_frame),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_tile_start (out_tile_start),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The ring clock starts a quarter of its period late, so the two never share an edge.
  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(RING_HALF_NS / 2);
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  // CONTROL OUTPUT MONITOR
  always @(posedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({in_ready, out_valid, out_tile_start})) begin
        unknowns++;
        if (unknowns <= 8) begin
          $display("RESET_X at %0.1f ns: in_ready %b out_valid %b out_tile_start %b", $realtime, in_ready, out_valid, out_tile_start);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        unknowns++;
        if (unknowns <= 8) begin
          $display("RESET_X at %0.1f ns: ring_out_valid %b", $realtime, ring_out_valid);
        end
      end
    end
  end

  // RESETS
  // Asserted and released off both clocks' edges, held for the minimum length.
  task automatic apply_reset(bit core, bit ring, string name);
    #3.1;
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (RESET_CYCLES) @(posedge ring_clk);
    join
    checking = 1'b1;
    #1.7;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("RESET_X at %0.1f ns: %s reset released", $realtime, name);
  endtask

  // RING WRITES
  task automatic ring_write(logic [3:0] address, logic [7:0] value);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b1, 1'b0, 2'd0, address};
    @(posedge ring_clk);
    ring_in_data <= value;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // PIXEL INPUT
  // One tile after another, each a one-frame stack, with random gaps.
  initial begin
    int beat;
    beat = 0;
    forever begin
      @(posedge clk);
      if (in_valid && in_ready) begin
        accepted++;
        beat = (beat + 1) % 256;
      end
      in_valid <= rst_n && ($urandom_range(0, 9) < 8);
      in_data <= {$urandom, $urandom};
      in_tile_start <= (beat == 0);
      in_last_frame <= 1'b1;
    end
  end

  // FUSED OUTPUT
  always @(posedge clk) begin
    out_ready <= ($urandom_range(0, 3) != 0);
    if (out_valid === 1'b1 && out_ready) begin
      delivered++;
    end
    if (in_ready === 1'b1) begin
      ready_seen = 1'b1;
    end
  end

  // SEQUENCE
  initial begin
    apply_reset(1'b1, 1'b1, "power-up");
    repeat (40) @(posedge ring_clk);
    ring_write(4'd2, 8'h00);
    ring_write(4'd1, 8'h01);

    repeat (900) @(posedge clk);
    apply_reset(1'b1, 1'b0, "core");

    repeat (700) @(posedge clk);
    fork
      apply_reset(1'b0, 1'b1, "ring");
      begin
        repeat (3) ring_write(4'd2, 8'h00);
      end
    join

    repeat (900) @(posedge clk);
    ready_seen = 1'b0;
    apply_reset(1'b1, 1'b1, "both");
    repeat (1500) @(posedge clk);

    $display("RESET_X checks %0d clk and %0d ring_clk edges, unknown outputs %0d", core_checks, ring_checks, unknowns);
    $display("RESET_X beats accepted %0d, delivered %0d", accepted, delivered);
    if (unknowns != 0) begin
      $error("RESET_X FAIL: a control output was unknown after reset");
    end else if (!ready_seen || delivered == 0) begin
      $error("RESET_X FAIL: no traffic after the resets (in_ready seen %0d, delivered %0d)", ready_seen, delivered);
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
