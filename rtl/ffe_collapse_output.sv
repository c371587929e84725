// Output queue of the collapse, with a skid register ahead of the port register.
module ffe_collapse_output (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [48:0] write_data,     // tile start over the quad
  output logic        queue_pop,      // a quad leaves the queue for the skid or port register
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data,
  output logic        out_tile_start
);

  localparam int DEPTH = 5;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [48:0]             memory [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [2:0]              count;
  logic                    skid_valid;
  logic [47:0]             skid_data;
  logic                    skid_tile_start;

  logic [48:0]             memory_head;
  logic                    head_valid;
  logic [48:0]             head_data;
  logic [48:0]             port_data;
  logic                    bypass;
  logic                    write_memory;
  logic                    read_memory;
  logic                    port_free;

  // QUEUE SIDE
  // The queue hands its head on whenever the skid register is empty, so that its moves depend on
  // registers alone. A write into an empty queue goes straight on.
  always_comb begin
    memory_head = memory[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        memory_head = memory[i];
      end
    end
  end

  assign head_valid = write_valid | (count != 3'd0);
  assign head_data = (count == 3'd0) ? write_data : memory_head;
  assign queue_pop = head_valid & ~skid_valid;
  assign bypass = write_valid & (count == 3'd0) & ~skid_valid;
  assign write_memory = write_valid & ~bypass;
  assign read_memory = queue_pop & (count != 3'd0);

  // PORT SIDE
  // out_ready reaches only the port register's load and skid_valid. A free port register loads in
  // every cycle, also when nothing is valid, so that its load is out_ready alone beside out_valid.
  // out_tile_start is kept low then.
  assign port_free = ~out_valid | out_ready;
  assign port_data = skid_valid ? {skid_tile_start, skid_data} : head_data;

  // POINTERS AND COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= 3'd0;
    end else begin
      if (read_memory) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write_memory) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + 3'(write_memory) - 3'(read_memory);
    end
  end

  // VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~port_free | skid_valid | queue_pop;
      skid_valid <= (skid_valid | queue_pop) & ~port_free;
    end
  end

  // SKID REGISTER
  // It takes every quad that leaves the queue and is read only while skid_valid is set.
  always_ff @(posedge gated_clk) begin
    if (queue_pop) begin
      skid_data <= head_data[47:0];
      skid_tile_start <= head_data[48];
    end
  end

  // PORT REGISTER
  // No reset, so that the load is the register's own enable. out_valid is low in a core reset, so
  // the register loads at every edge of it and out_tile_start reads 0 from the first one on.
  always_ff @(posedge clk) begin
    if (port_free) begin
      out_data <= port_data[47:0];
      out_tile_start <= port_data[48] & (skid_valid | queue_pop);
    end
  end

  // QUEUE
  always_ff @(posedge gated_clk) begin
    if (write_memory) begin
      memory[write_pointer] <= write_data;
    end
  end

  // The collapse issues a quad only against a free place, so the queue never overflows.
  always_ff @(posedge clk) begin
    if (write_memory) begin
      assert (count < 3'(DEPTH));
    end
  end

endmodule
