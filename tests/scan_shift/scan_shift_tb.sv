`timescale 1ns/1ps
module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real HALF_PERIOD_NS = 20.0;  // 25 MHz on both clocks

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        in_ready;
  logic        out_valid;
  logic [47:0] out_data;
  logic        out_tile_start;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  int          length [CHAINS];
  int          longest;
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          errors;
  logic        sent [CHAINS][$];   // bits shifted in, oldest first

  mitre_ffe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (48'd0),
    .in_tile_start  (1'b0),
    .in_last_frame  (1'b0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_data       (out_data),
    .out_tile_start (out_tile_start),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks in phase, so the lockup latch carries the domain change
  always #(HALF_PERIOD_NS) begin
    clk = !clk;
    ring_clk = !ring_clk;
  end

  // Pattern: a 0011 run, then a 16-bit LFSR seeded per chain
  logic [15:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain, int index);
    if (index < 8) begin
      return index[1];
    end
    if (index == 8) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) << 8) ^ 16'(chain);
    end else begin
      lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    end
    return lfsr[chain][0];
  endfunction

  // CHAIN LENGTHS
  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "SCAN no length given for chain %0d", k);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
  end

  // SHIFT AND COMPARE
  // All chains shift for twice the longest chain's length, so every flop carries bits that are later
  // compared at its chain's output.
  initial begin
    errors = 0;
    #1;
    for (int t = 0; t < 2 * longest + 16; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k]) begin
          logic expected;
          expected = sent[k].pop_front();
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= 4) begin
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", k, t, scan_out[k], expected);
            end
          end
        end
        scan_in[k] = next_bit(k, t);
        sent[k].push_back(scan_in[k]);
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d", k, length[k], compared[k], mismatches[k]);
      errors += mismatches[k];
    end
    if (errors != 0) begin
      $error("SCAN SHIFT FAIL: %0d mismatching bits", errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
