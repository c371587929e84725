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

  for (genvar j = 0; j < 3; j++) begin : g_column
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

  // HORIZONTAL TAPS AND ROUNDING
  logic [17:0] left;
  logic [17:0] center;
  logic [17:0] right;
  logic [17:0] total;
  logic [11:0] expanded;
  logic [13:0] expanded_coef;

  assign left = 18'(vertical[0]);
  assign center = 18'(vertical[1]);
  assign right = 18'(vertical[2]);
  assign total = vertical_column_odd ? ((center + right) << 2) + 18'd32 : left + right + (center << 2) + (center << 1) + 18'd32;

  always_ff @(posedge clk) begin
    expanded <= total[17:6];
    expanded_coef <= vertical_coef;
  end

  // COEFFICIENT AND CLAMP
  logic signed [14:0] sum;

  assign sum = $signed({expanded_coef[13], expanded_coef}) + $signed({3'b000, expanded});
  assign pixel = sum[14] ? 12'd0 : (sum[13:12] != 2'b00) ? 12'd4095 : sum[11:0];

endmodule
