// Squares, clamped 3x3 energies and energy codes of the coefficient stream.
module ffe_l12_energy
  import ffe_pkg::*;
(
  input  logic                  gated_clk,

  input  logic                  shift_coef,
  input  logic signed [12:0]    coef,
  input  logic                  square_level,
  input  logic                  square_top,
  input  logic                  square_bottom,
  input  logic                  shift_column,
  input  logic                  energy_left,
  input  logic                  energy_right,

  output logic [CODE_BITS-1:0]  code,
  output logic signed [12:0]    code_coef
);

  // COEFFICIENT ROWS
  // Two rows and one position of coefficients: the squares of the column above a new position are
  // formed again from them, which is cheaper than keeping two rows of squares.
  logic signed [12:0] coef_q [33];

  always_ff @(posedge gated_clk) begin
    if (shift_coef) begin
      coef_q[0] <= coef;
      for (int k = 1; k < 33; k++) begin
        coef_q[k] <= coef_q[k - 1];
      end
    end
  end

  // COLUMN TAPS
  logic signed [12:0] row_new;
  logic signed [12:0] row_mid;
  logic signed [12:0] row_old;
  logic signed [12:0] operand [3];

  assign row_new = coef_q[0];
  assign row_mid = square_level ? coef_q[16] : coef_q[8];
  assign row_old = square_level ? coef_q[32] : coef_q[16];
  assign operand[0] = square_top ? row_mid : row_old;
  assign operand[1] = row_mid;
  assign operand[2] = square_bottom ? row_mid : row_new;

  // SQUARES, FIRST STAGE
  // x = 64 hi + lo with a signed hi, so x^2 = 4096 hi^2 + 128 hi lo + lo^2 needs no absolute value.
  logic [12:0]        high_q [3];
  logic signed [12:0] cross_q [3];
  logic [11:0]        low_q [3];
  logic signed [12:0] coef3_q;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      logic signed [13:0] high;
      logic signed [13:0] low;
      logic signed [13:0] high_square;
      logic signed [13:0] cross_term;
      logic [11:0] low_wide;
      high = 14'($signed(operand[k][12:6]));
      low = $signed({8'd0, operand[k][5:0]});
      low_wide = {6'd0, operand[k][5:0]};
      high_square = high * high;
      cross_term = high * low;
      high_q[k] <= high_square[12:0];
      cross_q[k] <= cross_term[12:0];
      low_q[k] <= low_wide * low_wide;
    end
    coef3_q <= square_level ? coef_q[17] : coef_q[9];
  end

  // SQUARES, SECOND STAGE
  logic [23:0]        square_q [3];
  logic signed [12:0] coef4_q;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      logic [24:0] total;
      total = {high_q[k], low_q[k]} + 25'(unsigned'(25'(cross_q[k]) << 7));
      square_q[k] <= total[23:0];
    end
    coef4_q <= coef3_q;
  end

  // COLUMN SUMS
  logic [25:0]        column_q [3];
  logic signed [12:0] coef5_q;

  always_ff @(posedge gated_clk) begin
    if (shift_column) begin
      column_q[0] <= 26'(square_q[0]) + 26'(square_q[1]) + 26'(square_q[2]);
      column_q[1] <= column_q[0];
      column_q[2] <= column_q[1];
    end
    coef5_q <= coef4_q;
  end

  // ENERGY
  logic [ENERGY_BITS-1:0] energy_q;
  logic signed [12:0]     coef6_q;

  always_ff @(posedge gated_clk) begin
    energy_q <= 28'(energy_left ? column_q[1] : column_q[2]) + 28'(column_q[1])
                + 28'(energy_right ? column_q[1] : column_q[0]);
    coef6_q <= coef5_q;
  end

  // CODE
  logic [CODE_BITS-1:0] code_q;
  logic signed [12:0]   coef7_q;

  always_ff @(posedge gated_clk) begin
    code_q <= energy_code(energy_q);
    coef7_q <= coef6_q;
  end

  assign code = code_q;
  assign code_coef = coef7_q;

endmodule
