// Flop bank of one small Gaussian level for both sets, filled a row at a time.
module ffe_pyramid_bank #(
  parameter int SIZE = 8,
  parameter int ROW_BITS = 3
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     main_valid,
  input  logic [11:0]              main_value,
  input  logic [ROW_BITS-1:0]      main_row,
  input  logic                     edge_valid,  // last row
  input  logic [11:0]              edge_value,
  input  logic                     level_set,
  output logic [SIZE*SIZE*12-1:0]  bank0,
  output logic [SIZE*SIZE*12-1:0]  bank1
);

  localparam int ROW_WIDTH = SIZE * 12;

  // ROW REGISTERS
  // Each row shifts its values in from the top end, so after SIZE values column 0 sits in
  // the low bits. Only the row being written is clocked, and the others stay readable.
  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar r = 0; r < SIZE; r++) begin : g_row
      logic                 row_write;
      logic                 row_clk;
      logic [11:0]          row_value;
      logic [ROW_WIDTH-1:0] row_data;

      if (r == SIZE - 1) begin : g_last
        assign row_write = edge_valid && level_set == 1'(s);
        assign row_value = edge_value;
      end else begin : g_inner
        assign row_write = main_valid && main_row == ROW_BITS'(r) && level_set == 1'(s);
        assign row_value = main_value;
      end

      ffe_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_data <= {row_value, row_data[ROW_WIDTH-1:12]};
      end

      if (s == 0) begin : g_bank0
        assign bank0[r*ROW_WIDTH +: ROW_WIDTH] = row_data;
      end else begin : g_bank1
        assign bank1[r*ROW_WIDTH +: ROW_WIDTH] = row_data;
      end
    end
  end

endmodule
