// G1 word prefetch for select_l12 over its share of u_gauss_buf port 1.
module ffe_l12_g1_fetch (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        set,
  input  logic        gauss_phase,
  output logic        gauss_rd_en,
  output logic [7:0]  gauss_rd_addr,
  input  logic [31:0] gauss_rd_data,

  input  logic        pop,
  output logic        word_valid,
  output logic [23:0] word
);

  localparam int DEPTH = 4;

  logic        request_q;
  logic [7:0]  address_q;
  logic [7:0]  next_word_q;  // words requested in this frame, 128 ends
  logic        pending_q;
  logic [2:0]  reserved_q;
  logic [2:0]  stored_q;
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [23:0] words_q [DEPTH];

  logic        taken;
  logic        load;

  // A request stays on the port until a cycle of this unit's phase takes it.
  assign taken = request_q && !gauss_phase;
  assign load = !next_word_q[7] && (!request_q || taken) && reserved_q < 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      address_q <= 8'd0;
      next_word_q <= 8'd128;
      pending_q <= 1'b0;
      reserved_q <= 3'd0;
      stored_q <= 3'd0;
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
    end else begin
      pending_q <= taken;
      if (start) begin
        request_q <= 1'b0;
        next_word_q <= 8'd0;
      end else begin
        if (load) begin
          request_q <= 1'b1;
          address_q <= {set, next_word_q[6:0]};
          next_word_q <= next_word_q + 8'd1;
        end else if (taken) begin
          request_q <= 1'b0;
        end
      end
      reserved_q <= reserved_q + 3'(load && !start) - 3'(pop);
      stored_q <= stored_q + 3'(pending_q) - 3'(pop);
      if (pending_q) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
    end
  end

  // WORD STORE
  always_ff @(posedge gated_clk) begin
    if (pending_q) begin
      words_q[write_pointer_q] <= gauss_rd_data[23:0];
    end
  end

  assign gauss_rd_en = request_q;
  assign gauss_rd_addr = address_q;
  assign word_valid = stored_q != 3'd0;
  assign word = words_q[read_pointer_q];

  // CHECKS
  pop_with_word: assert property (@(posedge clk) disable iff (!rst_n) !(pop && stored_q == 3'd0));
  idle_at_start: assert property (@(posedge clk) disable iff (!rst_n)
                                  !(start && (reserved_q != 3'd0 || request_q || pending_q)));

endmodule
