// Reduce of a level that arrives one column at a time, on an even and an odd row channel.
module ffe_pyramid_reduce #(
  parameter int COLUMNS = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  even_valid,   // sample of input row 2t
  input  logic [11:0]           even_value,
  input  logic                  odd_valid,    // sample of input row 2t+1
  input  logic [11:0]           odd_value,
  input  logic [INDEX_BITS-2:0] pair,         // t
  input  logic [INDEX_BITS-1:0] sample_column,
  input  logic                  sample_set,

  output logic                  main_valid,   // output (main_row, column)
  output logic [11:0]           main_value,
  output logic [INDEX_BITS-2:0] main_row,
  output logic [INDEX_BITS-2:0] column,
  output logic                  level_set,
  output logic                  edge_valid,   // output (last row, column)
  output logic [11:0]           edge_value
);

  localparam int OUT_SIZE = COLUMNS / 2;

  logic                  sample_odd;
  logic                  sample_last;
  logic [INDEX_BITS-2:0] sample_pair;
  logic                  sample_done;

  logic [15:0]           even_pending;
  logic [14:0]           even_early;
  logic [15:0]           odd_pending;
  logic [14:0]           odd_early;
  logic [15:0]           even_pending_next;
  logic [14:0]           even_early_next;
  logic [15:0]           odd_pending_next;
  logic [14:0]           odd_early_next;
  logic [15:0]           even_complete;
  logic [15:0]           even_edge;
  logic [15:0]           odd_complete;
  logic [15:0]           odd_edge;

  logic                  row_even_valid;
  logic                  row_odd_valid;
  logic [15:0]           row_even;      // horizontal sum of row 2t at column u
  logic [15:0]           row_odd;
  logic [INDEX_BITS-2:0] row_pair;
  logic [INDEX_BITS-2:0] row_column;
  logic                  row_set;

  logic [19:0]           column_pending [OUT_SIZE];
  logic [18:0]           column_early [OUT_SIZE];
  logic [19:0]           vertical_pending_next;
  logic [18:0]           vertical_early_next;
  logic [19:0]           vertical_complete;
  logic [19:0]           vertical_edge;

  logic                  even_clk;
  logic                  odd_clk;
  logic                  row_clk;
  logic                  vertical_clk;

  assign sample_odd = sample_column[0];
  assign sample_pair = sample_column[INDEX_BITS-1:1];
  assign sample_last = sample_column == INDEX_BITS'(COLUMNS - 1);

  // A sample completes column u-1 at even x = 2u, u > 0, and the last column at the last x.
  assign sample_done = sample_odd ? sample_last : sample_pair != '0;

  // HORIZONTAL FILTERS
  ffe_reduce_step #(
    .IN_BITS      (12),
    .PENDING_BITS (16),
    .EARLY_BITS   (15),
    .ROUND        (0)
  ) u_even_step (
    .even_valid   (!sample_odd),
    .even_value   (even_value),
    .odd_valid    (sample_odd),
    .odd_value    (even_value),
    .first        (sample_pair == '0),
    .pending_sum  (even_pending),
    .early_sum    (even_early),
    .pending_next (even_pending_next),
    .early_next   (even_early_next),
    .complete_sum (even_complete),
    .edge_sum     (even_edge)
  );

  ffe_reduce_step #(
    .IN_BITS      (12),
    .PENDING_BITS (16),
    .EARLY_BITS   (15),
    .ROUND        (0)
  ) u_odd_step (
    .even_valid   (!sample_odd),
    .even_value   (odd_value),
    .odd_valid    (sample_odd),
    .odd_value    (odd_value),
    .first        (sample_pair == '0),
    .pending_sum  (odd_pending),
    .early_sum    (odd_early),
    .pending_next (odd_pending_next),
    .early_next   (odd_early_next),
    .complete_sum (odd_complete),
    .edge_sum     (odd_edge)
  );

  ffe_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_valid),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_pending <= even_pending_next;
    even_early <= even_early_next;
  end

  ffe_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_valid),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_pending <= odd_pending_next;
    odd_early <= odd_early_next;
  end

  // COLUMN SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_even_valid <= 1'b0;
      row_odd_valid <= 1'b0;
    end else begin
      row_even_valid <= even_valid && sample_done;
      row_odd_valid <= odd_valid && sample_done;
    end
  end

  ffe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((even_valid || odd_valid) && sample_done),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_even <= sample_odd ? even_edge : even_complete;
    row_odd <= sample_odd ? odd_edge : odd_complete;
    row_pair <= pair;
    row_column <= sample_odd ? sample_pair : sample_pair - 1'b1;
    row_set <= sample_set;
  end

  // Both rows at once only for the last pair
  last_pair_only: assert property (@(posedge clk) disable iff (!rst_n)
    !(row_even_valid && row_odd_valid) || row_pair == (INDEX_BITS-1)'(OUT_SIZE - 1));

  // VERTICAL FILTER
  // Rows come one at a time, except that the last two rows of a level come together.
  ffe_reduce_step #(
    .IN_BITS      (16),
    .PENDING_BITS (20),
    .EARLY_BITS   (19),
    .ROUND        (128)
  ) u_vertical_step (
    .even_valid   (row_even_valid),
    .even_value   (row_even),
    .odd_valid    (row_odd_valid),
    .odd_value    (row_odd),
    .first        (row_pair == '0),
    .pending_sum  (column_pending[0]),
    .early_sum    (column_early[0]),
    .pending_next (vertical_pending_next),
    .early_next   (vertical_early_next),
    .complete_sum (vertical_complete),
    .edge_sum     (vertical_edge)
  );

  ffe_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (row_even_valid || row_odd_valid),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    for (int i = 0; i < OUT_SIZE - 1; i++) begin
      column_pending[i] <= column_pending[i + 1];
      column_early[i] <= column_early[i + 1];
    end
    column_pending[OUT_SIZE - 1] <= vertical_pending_next;
    column_early[OUT_SIZE - 1] <= vertical_early_next;
    main_value <= vertical_complete[19:8];
    edge_value <= vertical_edge[19:8];
    main_row <= row_pair - 1'b1;
    column <= row_column;
    level_set <= row_set;
  end

  // OUTPUT VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      edge_valid <= 1'b0;
    end else begin
      main_valid <= row_even_valid && row_pair != '0;
      edge_valid <= row_odd_valid && row_pair == (INDEX_BITS-1)'(OUT_SIZE - 1);
    end
  end

endmodule
