// Expand of one output quad from its 3x3 window, added to its coefficients and clamped.
module ffe_collapse_quad (
  input  logic         clk,
  input  logic [107:0] window,
  input  logic [55:0]  coef,
  output logic [47:0]  pixels
);

  // VERTICAL TAPS
  // Even output rows take 1-6-1 over rows -1, 0, 1, odd rows take 4-4 over rows 0, 1.
  logic [14:0] vertical_even [3];
  logic [12:0] vertical_odd [3];       // a quarter of the odd-row sum
  logic [55:0] vertical_coef;

  for (genvar j = 0; j < 3; j++) begin : g_vertical
    logic [14:0] top;
    logic [14:0] middle;
    logic [14:0] bottom;

    assign top = 15'(window[12*j +: 12]);
    assign middle = 15'(window[12*(3+j) +: 12]);
    assign bottom = 15'(window[12*(6+j) +: 12]);

    always_ff @(posedge clk) begin
      vertical_even[j] <= top + bottom + (middle << 2) + (middle << 1);
      vertical_odd[j] <= 13'(middle + bottom);
    end
  end

  always_ff @(posedge clk) begin
    vertical_coef <= coef;
  end

  // HORIZONTAL PARTS
  // Each coefficient enters as 64 * coef beside the rounding constant, so that
  // (sum + 32) >> 6 + coef is taken in one shift of the final sum.
  logic [17:0]        outer [4];
  logic signed [20:0] inner [4];

  for (genvar q = 0; q < 4; q++) begin : g_phase
    logic [17:0] vertical [3];
    logic [13:0] value;

    for (genvar j = 0; j < 3; j++) begin : g_column
      if (q >= 2) begin : g_odd_row
        assign vertical[j] = 18'(vertical_odd[j]) << 2;
      end else begin : g_even_row
        assign vertical[j] = 18'(vertical_even[j]);
      end
    end

    assign value = vertical_coef[14*q +: 14];

    if (q % 2 == 1) begin : g_odd_column
      logic [13:0] held_coef;

      always_ff @(posedge clk) begin
        outer[q] <= (vertical[1] + vertical[2]) << 2;
        held_coef <= value;
      end

      assign inner[q] = {held_coef[13], held_coef, 6'd32};
    end else begin : g_even_column
      always_ff @(posedge clk) begin
        outer[q] <= vertical[0] + vertical[2];
        inner[q] <= $signed({3'b000, (vertical[1] << 2) + (vertical[1] << 1)}) + $signed({value[13], value, 6'd32});
      end
    end
  end

  // SUMS AND CLAMP
  // Each sum is registered before its clamp, so that the clamp and the queue write have a cycle
  // of their own.
  for (genvar q = 0; q < 4; q++) begin : g_clamp
    logic signed [20:0] sum_q;

    always_ff @(posedge clk) begin
      sum_q <= $signed({3'b000, outer[q]}) + inner[q];
    end

    assign pixels[12*q +: 12] = sum_q[20] ? 12'd0 : (sum_q[19:18] != 2'b00) ? 12'd4095 : sum_q[17:6];
  end

endmodule
