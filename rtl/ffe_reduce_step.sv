// One step of the streaming 5-tap reduce filter along a row or a column.
module ffe_reduce_step #(
  parameter int IN_BITS = 12,
  parameter int PENDING_BITS = 16,
  parameter int EARLY_BITS = 15,
  parameter int ROUND = 0
) (
  input  logic                    even_valid,   // sample at position 2p
  input  logic [IN_BITS-1:0]      even_value,
  input  logic                    odd_valid,    // sample at position 2p+1
  input  logic [IN_BITS-1:0]      odd_value,
  input  logic                    first,        // p is 0
  input  logic [PENDING_BITS-1:0] pending_sum,  // output p-1, short of its last tap
  input  logic [EARLY_BITS-1:0]   early_sum,    // output p, from the samples before 2p
  output logic [PENDING_BITS-1:0] pending_next,
  output logic [EARLY_BITS-1:0]   early_next,
  output logic [PENDING_BITS-1:0] complete_sum, // output p-1
  output logic [PENDING_BITS-1:0] edge_sum      // output p when 2p+1 is the last sample
);

  logic [PENDING_BITS-1:0] even_wide;
  logic [PENDING_BITS-1:0] odd_wide;
  logic [PENDING_BITS-1:0] early_wide;
  logic [PENDING_BITS-1:0] pending_after_even;
  logic [EARLY_BITS-1:0]   early_after_even;

  assign even_wide = PENDING_BITS'(even_value);
  assign odd_wide = PENDING_BITS'(odd_value);
  assign early_wide = PENDING_BITS'(early_sum);

  // EVEN SAMPLE
  // At position 0 the clamped taps -2 and -1 fold onto the sample, giving 1 + 4 + 6.
  always_comb begin
    if (!even_valid) begin
      pending_after_even = pending_sum;
      early_after_even = early_sum;
    end else if (first) begin
      pending_after_even = 5'd11 * even_wide + PENDING_BITS'(ROUND);
      early_after_even = EARLY_BITS'(even_value) + EARLY_BITS'(ROUND);
    end else begin
      pending_after_even = early_wide + 3'd6 * even_wide;
      early_after_even = EARLY_BITS'(even_value) + EARLY_BITS'(ROUND);
    end
  end

  assign complete_sum = pending_sum + even_wide;

  // ODD SAMPLE
  always_comb begin
    if (odd_valid) begin
      pending_next = pending_after_even + 3'd4 * odd_wide;
      early_next = early_after_even + EARLY_BITS'(3'd4 * odd_wide);
    end else begin
      pending_next = pending_after_even;
      early_next = early_after_even;
    end
  end

  // At the last position the clamped tap +2 folds onto the odd sample, giving 4 + 1.
  assign edge_sum = pending_after_even + 3'd5 * odd_wide;

endmodule
