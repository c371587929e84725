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
  logic [14:0] vertical_odd [3];
  logic [55:0] vertical_coef;

  for (genvar j = 0; j < 3; j++) begin : g_column
    logic [14:0] top;
    logic [14:0] middle;
    logic [14:0] bottom;

    assign top = 15'(window[12*j +: 12]);
    assign middle = 15'(window[12*(3+j) +: 12]);
    assign bottom = 15'(window[12*(6+j) +: 12]);

    always_ff @(posedge clk) begin
      vertical_even[j] <= top + bottom + (middle << 2) + (middle << 1);
      vertical_odd[j] <= (middle + bottom) << 2;
    end
  end

  always_ff @(posedge clk) begin
    vertical_coef <= coef;
  end

  // HORIZONTAL TAPS AND ROUNDING
  logic [11:0] expanded [4];
  logic [55:0] expanded_coef;

  for (genvar q = 0; q < 4; q++) begin : g_phase
    logic [17:0] center;
    logic [17:0] right;
    logic [17:0] total;

    assign center = 18'(q >= 2 ? vertical_odd[1] : vertical_even[1]);
    assign right = 18'(q >= 2 ? vertical_odd[2] : vertical_even[2]);

    if (q % 2 == 1) begin : g_odd
      assign total = ((center + right) << 2) + 18'd32;
    end else begin : g_even
      logic [17:0] left;

      assign left = 18'(q >= 2 ? vertical_odd[0] : vertical_even[0]);
      assign total = left + right + (center << 2) + (center << 1) + 18'd32;
    end

    always_ff @(posedge clk) begin
      expanded[q] <= total[17:6];
    end
  end

  always_ff @(posedge clk) begin
    expanded_coef <= vertical_coef;
  end

  // COEFFICIENTS AND CLAMP
  for (genvar q = 0; q < 4; q++) begin : g_clamp
    logic [13:0]        value;
    logic signed [14:0] sum;

    assign value = expanded_coef[14*q +: 14];
    assign sum = $signed({value[13], value}) + $signed({3'b000, expanded[q]});
    assign pixels[12*q +: 12] = sum[14] ? 12'd0 : (sum[13:12] != 2'b00) ? 12'd4095 : sum[11:0];
  end

endmodule
