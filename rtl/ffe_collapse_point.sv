// Expand of one position from its 3x3 window, added to its coefficient and clamped.
module ffe_collapse_point (
  input  logic         clk,
  input  logic [107:0] window,
  input  logic         row_odd,
  input  logic         column_odd,
  input  logic [13:0]  coef,
  output logic [11:0]  pixel
);

  // VERTICAL TAPS
  logic [14:0] vertical [3];
  logic [13:0] vertical_coef;
  logic        vertical_column_odd;

  for (genvar j = 0; j < 3; j++) begin : g_vertical
    logic [14:0] top;
    logic [14:0] middle;
    logic [14:0] bottom;

    assign top = 15'(window[12*j +: 12]);
    assign middle = 15'(window[12*(3+j) +: 12]);
    assign bottom = 15'(window[12*(6+j) +: 12]);

    always_ff @(posedge clk) begin
      if (row_odd) begin
        vertical[j] <= (middle + bottom) << 2;
      end else begin
        vertical[j] <= top + bottom + (middle << 2) + (middle << 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    vertical_coef <= coef;
    vertical_column_odd <= column_odd;
  end

  // HORIZONTAL PARTS
  // The coefficient enters as 64 * coef beside the rounding constant, so that
  // (sum + 32) >> 6 + coef is taken in one shift of the final sum.
  logic [17:0]        outer;
  logic signed [20:0] inner;
  logic [17:0]        left;
  logic [17:0]        center;
  logic [17:0]        right;
  logic signed [20:0] scaled_coef;
  logic signed [20:0] center_term;

  assign left = 18'(vertical[0]);
  assign center = 18'(vertical[1]);
  assign right = 18'(vertical[2]);
  assign scaled_coef = {{1{vertical_coef[13]}}, vertical_coef, 6'd32};
  assign center_term = vertical_column_odd ? 21'sd0 : $signed({3'b000, (center << 2) + (center << 1)});

  always_ff @(posedge clk) begin
    outer <= vertical_column_odd ? (center + right) << 2 : left + right;
    inner <= center_term + scaled_coef;
  end

  // SUM AND CLAMP
  logic signed [20:0] sum;

  assign sum = $signed({3'b000, outer}) + inner;
  assign pixel = sum[20] ? 12'd0 : (sum[19:18] != 2'b00) ? 12'd4095 : sum[17:6];

endmodule
