// G0 word reads from the input buffer into the level 0 prefetch queue.
module ffe_l0_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  pop,
  output logic [31:0] head0,
  output logic [31:0] head1,
  output logic [4:0]  count,
  output logic [4:0]  fed_rows,
  output logic        ib_rd1_en,
  output logic [8:0]  ib_rd1_addr,
  input  logic [31:0] ib_rd1_data,
  output logic        ib_rd0_en,
  output logic [8:0]  ib_rd0_addr,
  input  logic [31:0] ib_rd0_data,
  input  logic        ib_wr_busy
);

  localparam int DEPTH = 24;
  localparam int TILE_WORDS = 384;
  localparam int ROW_WORDS = 24;

  logic              active;
  logic [8:0]        next_word;           // next word to ask for
  logic              done1;               // reads taken by the macro
  logic              done0;
  logic              have1;               // read data registered
  logic              have0;
  logic [31:0]       data1;
  logic [31:0]       data0;
  logic [31:0]       queue [DEPTH];
  logic [4:0]        row_words;           // confirmed words of the current row

  // REQUESTS
  logic              retry;
  logic [8:0]        base;
  logic [3:0]        pending;
  logic [5:0]        room;
  logic              want1;
  logic              want0;
  logic              port0_taken;

  assign retry = ib_rd0_en & ib_wr_busy;
  assign base = retry ? ib_rd0_addr : next_word;
  assign pending = 4'(ib_rd1_en) + 4'(ib_rd0_en) + 4'(done1) + 4'(done0) + 4'(have1) + 4'(have0);
  assign room = 6'(DEPTH) - 6'(count) - 6'(pending);
  assign want1 = active & (base < 9'(TILE_WORDS)) & (room >= 6'd1);
  assign want0 = want1 & (base < 9'(TILE_WORDS - 1)) & (room >= 6'd2);
  assign port0_taken = ib_rd0_en & ~ib_wr_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_word <= '0;
      ib_rd1_en <= 1'b0;
      ib_rd1_addr <= '0;
      ib_rd0_en <= 1'b0;
      ib_rd0_addr <= '0;
      done1 <= 1'b0;
      done0 <= 1'b0;
      have1 <= 1'b0;
      have0 <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        next_word <= '0;
        ib_rd1_en <= 1'b0;
        ib_rd0_en <= 1'b0;
      end else begin
        if (want1 == 1'b0 && base >= 9'(TILE_WORDS)) begin
          active <= 1'b0;
        end
        ib_rd1_en <= want1;
        ib_rd0_en <= want0;
        ib_rd1_addr <= base;
        ib_rd0_addr <= base + 9'd1;
        next_word <= base + 9'(want1) + 9'(want0);
      end
      done1 <= ib_rd1_en;
      done0 <= port0_taken;
      have1 <= done1;
      have0 <= done0;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    data1 <= ib_rd1_data;
    data0 <= ib_rd0_data;
  end

  // QUEUE
  logic [1:0]  pushes;
  logic [31:0] push_first;
  logic [4:0]  count_next;

  assign pushes = 2'(have1) + 2'(have0);
  assign push_first = have1 ? data1 : data0;
  assign count_next = count - 5'(pop) + 5'(pushes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (5'(i) + 5'(pop) < count) begin
        if (pop == 2'd0) begin
          queue[i] <= queue[i];
        end else if (pop == 2'd1) begin
          queue[i] <= queue[(i + 1) % DEPTH];
        end else begin
          queue[i] <= queue[(i + 2) % DEPTH];
        end
      end else if (5'(i) + 5'(pop) == count) begin
        queue[i] <= push_first;
      end else if (5'(i) + 5'(pop) == count + 5'd1) begin
        queue[i] <= data0;
      end
    end
  end

  assign head0 = queue[0];
  assign head1 = queue[1];

  // FED ROWS
  logic [1:0] confirmed;
  logic [4:0] row_words_sum;

  assign confirmed = 2'(ib_rd1_en) + 2'(port0_taken);
  assign row_words_sum = row_words + 5'(confirmed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_words <= '0;
      fed_rows <= '0;
    end else if (start) begin
      row_words <= '0;
      fed_rows <= '0;
    end else if (row_words_sum >= 5'(ROW_WORDS)) begin
      row_words <= row_words_sum - 5'(ROW_WORDS);
      fed_rows <= fed_rows + 5'd1;
    end else begin
      row_words <= row_words_sum;
    end
  end

endmodule
