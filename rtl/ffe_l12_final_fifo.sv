// Final L2 and L1 coefficients of a last frame, waiting for the collapse.
module ffe_l12_final_fifo (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic        push_level,
  input  logic        push_first,
  input  logic [13:0] push_coef,

  output logic        final_valid,
  input  logic        final_ready,
  output logic        final_level,
  output logic        final_first,
  output logic [13:0] final_coef,
  output logic        pop
);

  localparam int DEPTH = 12;

  logic [3:0]  write_pointer_q;
  logic [3:0]  read_pointer_q;
  logic [3:0]  count_q;
  logic [15:0] entries_q [DEPTH];

  assign pop = final_valid && final_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q == 4'(DEPTH - 1) ? 4'd0 : write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q == 4'(DEPTH - 1) ? 4'd0 : read_pointer_q + 4'd1;
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      entries_q[write_pointer_q] <= {push_level, push_first, push_coef};
    end
  end

  assign final_valid = count_q != 4'd0;
  assign final_level = entries_q[read_pointer_q][15];
  assign final_first = entries_q[read_pointer_q][14];
  assign final_coef = entries_q[read_pointer_q][13:0];

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count_q == 4'(DEPTH)));

endmodule
