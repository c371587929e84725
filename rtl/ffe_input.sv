// Pixel input: framing, padding and packing of quads into the input buffers.
module ffe_input (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // PIXEL STREAM
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [47:0]     in_data,
  input  logic            in_tile_start,
  input  logic            in_last_frame,

  // QUAD STREAM
  output logic            quad_valid,
  output logic [47:0]     quad_data,
  output logic [7:0]      quad_index,
  output logic            quad_set,

  // SEQUENCER
  output logic            tile_begin,
  output logic            tile_last,
  output logic            tile_done,
  output logic            tile_truncated,
  output logic            beat_dropped,
  input  logic            stack_open,
  input  logic            stack_accept,
  input  logic [1:0][4:0] row_limit,

  // INPUT BUFFER PORT 0
  output logic [1:0]      ib_wr_en,
  output logic [8:0]      ib_wr_addr,
  output logic [31:0]     ib_wr_data
);

  logic        ready_q;       // rate, padding and row limit
  logic        synced;        // a tile start was seen since reset
  logic        tile_open;
  logic [7:0]  count_base;    // quad_count of the cycle before
  logic        count_step;    // a quad was issued in the cycle before
  logic        tile_set;      // set of the open or last tile
  logic        flush_pending; // last issue was an odd quad
  logic        accept_q;
  logic        padding;
  logic        held_valid;
  logic        held_last;
  logic [47:0] held_data;

  logic        accept;
  logic        cut;
  logic        drop;
  logic        port_issue;
  logic        pad_issue;
  logic        held_issue;
  logic        own_issue;     // a padding or held quad, never in a cycle with an accept
  logic        issue;
  logic [7:0]  issue_index;
  logic        issue_set;
  logic        issue_first;
  logic        issue_final;
  logic [47:0] issue_data;
  logic        next_row_ok;   // the row of quad_count may be written
  logic        new_tile_ok;   // row 0 of the next set may be written
  logic        ready_open;
  logic        ready_closed;

  logic [7:0]  quad_count;    // next quad of the open tile, 0 while none is open
  logic        open_if_issue;
  logic [8:0]  address_if_issue;
  logic        open_if_idle;
  logic        set_if_idle;
  logic        flush_if_idle;
  logic [8:0]  address_if_idle;
  logic [8:0]  address_next;
  logic [1:0]  enable_if_issue;
  logic [1:0]  enable_if_idle;

  logic        tile_open_next;
  logic        tile_set_next;
  logic        flush_next;
  logic        padding_next;
  logic        held_next;
  logic        ready_if_quad;
  logic        ready_if_idle;
  logic        ready_next;

  logic        packer_enable;
  logic        packer_clk;
  logic        held_clk;

  // PORT DECISIONS
  // The beat's own inputs only steer a last AND or mux, with the ready terms taken from registers.
  assign in_ready = ready_q && (tile_open || stack_open || stack_accept);
  assign ready_open = in_ready && tile_open;
  assign ready_closed = in_ready && !tile_open;
  assign accept = in_valid && in_ready;
  assign cut = in_valid && ready_open && in_tile_start;
  assign drop = in_valid && ready_closed && !in_tile_start;
  assign port_issue = in_valid && (in_tile_start ? ready_closed : ready_open);

  // PADDING AND HELD BEAT
  assign next_row_ok = {1'b0, quad_count[7:4]} < row_limit[tile_set];
  assign new_tile_ok = row_limit[!tile_set] != 5'd0;
  assign pad_issue = padding && !flush_pending && next_row_ok;
  assign held_issue = held_valid && !padding && !flush_pending && new_tile_ok && (stack_open || stack_accept);

  // ISSUED QUAD
  assign own_issue = pad_issue || held_issue;
  assign issue = port_issue || own_issue;
  assign issue_index = quad_count;
  assign issue_set = tile_open ? tile_set : !tile_set;
  assign issue_first = !tile_open;
  assign issue_final = tile_open && quad_count == 8'd255;

  always_comb begin
    if (pad_issue) begin
      issue_data = '0;
    end else if (held_issue) begin
      issue_data = held_data;
    end else begin
      issue_data = in_data;
    end
  end

  // NEXT STATE
  // Every register that an issue moves has its value for an issue and for no port issue formed
  // from registers, and the port issue picks one of the two. The quad count is kept as the count
  // of the cycle before and a step, so that the port reaches only the step and the increment is
  // formed from registers. The count wraps to 0 as a tile closes.
  assign quad_count = count_base + 8'(count_step);

  // An even quad starts a group of three words and an odd quad takes the middle one.
  assign open_if_issue = !issue_final;
  assign address_if_issue = 9'({issue_index[7:1], 1'b0}) + 9'(issue_index[7:1]) + 9'(issue_index[0]);
  assign enable_if_issue = issue_set ? 2'b10 : 2'b01;

  assign open_if_idle = own_issue ? open_if_issue : tile_open;
  assign set_if_idle = own_issue ? issue_set : tile_set;
  assign flush_if_idle = own_issue && issue_index[0];

  always_comb begin
    if (own_issue) begin
      address_if_idle = address_if_issue;
      enable_if_idle = enable_if_issue;
    end else if (flush_pending) begin
      address_if_idle = ib_wr_addr + 9'd1;
      enable_if_idle = ib_wr_en;
    end else begin
      address_if_idle = ib_wr_addr;
      enable_if_idle = 2'b00;
    end
  end

  assign tile_open_next = port_issue ? open_if_issue : open_if_idle;
  assign tile_set_next = port_issue ? issue_set : set_if_idle;
  assign flush_next = port_issue ? issue_index[0] : flush_if_idle;
  assign address_next = port_issue ? address_if_issue : address_if_idle;
  assign padding_next = cut || (padding && !(pad_issue && quad_count == 8'd255));
  assign held_next = cut || (held_valid && !held_issue);

  // READY FOR THE NEXT CYCLE
  // Each outcome of the handshake has its own term, so the late in_valid and in_tile_start
  // only steer the last mux. An odd quad is followed by the top word and a cut by padding.
  assign ready_if_quad = !issue_index[0] && {1'b0, issue_index[7:4]} < row_limit[issue_set];

  always_comb begin
    if (padding) begin
      ready_if_idle = 1'b0;
    end else if (held_valid) begin
      ready_if_idle = held_issue;
    end else if (tile_open) begin
      ready_if_idle = next_row_ok;
    end else begin
      ready_if_idle = new_tile_ok;
    end
  end

  always_comb begin
    if (!accept) begin
      ready_next = ready_if_idle;
    end else if (accept_q) begin
      ready_next = 1'b0;
    end else if (tile_open) begin
      ready_next = !in_tile_start && ready_if_quad;
    end else if (in_tile_start) begin
      ready_next = ready_if_quad;
    end else begin
      ready_next = new_tile_ok;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      synced <= 1'b0;
      tile_open <= 1'b0;
      count_base <= 8'd0;
      count_step <= 1'b0;
      tile_set <= 1'b1;
      flush_pending <= 1'b0;
      accept_q <= 1'b0;
      padding <= 1'b0;
      held_valid <= 1'b0;
      held_last <= 1'b0;
    end else begin
      ready_q <= ready_next;
      synced <= synced || (accept && in_tile_start);
      tile_open <= tile_open_next;
      count_base <= quad_count;
      count_step <= issue;
      tile_set <= tile_set_next;
      flush_pending <= flush_next;
      accept_q <= accept;
      padding <= padding_next;
      held_valid <= held_next;
      if (cut) begin
        held_last <= in_last_frame;
      end
    end
  end

  // EVENTS AND QUAD STREAM
  // A quad index is 0 exactly when no tile is open, so the first-quad events need no compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      quad_index <= 8'd0;
      quad_set <= 1'b0;
      tile_begin <= 1'b0;
      tile_last <= 1'b0;
      tile_done <= 1'b0;
      tile_truncated <= 1'b0;
      beat_dropped <= 1'b0;
    end else begin
      quad_valid <= issue;
      tile_begin <= issue && issue_first;
      tile_last <= port_issue ? issue_first && in_last_frame : held_issue && held_last;
      tile_done <= issue && issue_final;
      tile_truncated <= pad_issue && issue_final;
      beat_dropped <= drop && synced;
      if (issue) begin
        quad_index <= issue_index;
        quad_set <= issue_set;
      end
    end
  end

  // WRITE PORT CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_wr_en <= 2'b00;
      ib_wr_addr <= 9'd0;
    end else begin
      ib_wr_en <= port_issue ? enable_if_issue : enable_if_idle;
      ib_wr_addr <= address_next;
    end
  end

  one_buffer: assert property (@(posedge clk) disable iff (!rst_n) ib_wr_en != 2'b11);
  no_beat_while_padding: assert property (@(posedge clk) disable iff (!rst_n) !(accept && (padding || held_valid || flush_pending)));

  // PACKER
  // An even quad writes its low 32 bits at once, the odd quad of the pair writes the
  // middle word, and the cycle after it writes the top word from quad_data.
  assign packer_enable = issue || flush_pending;

  ffe_clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (packer_enable),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  always_ff @(posedge packer_clk) begin
    quad_data <= issue_data;
    if (flush_pending) begin
      ib_wr_data <= quad_data[47:16];
    end else if (issue_index[0]) begin
      ib_wr_data <= {issue_data[15:0], quad_data[47:32]};
    end else begin
      ib_wr_data <= issue_data[31:0];
    end
  end

  // HELD TILE START
  ffe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (cut),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= in_data;
  end

endmodule
