// Output queue of the collapse, with the head beat in the port register.
module ffe_collapse_output (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [48:0] write_data,     // tile start over the quad
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data,
  output logic        out_tile_start
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [48:0]             memory [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [2:0]              count;
  logic                    pop;
  logic                    head_free;
  logic                    load_write;
  logic                    load_memory;
  logic                    write_memory;

  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | pop;
  assign load_write = write_valid & head_free & (count == 3'd0);
  assign load_memory = head_free & (count != 3'd0);
  assign write_memory = write_valid & ~load_write;

  // POINTERS AND COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= 3'd0;
    end else begin
      out_valid <= load_write | load_memory | (out_valid & ~pop);
      if (load_memory) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write_memory) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + 3'(write_memory) - 3'(load_memory);
    end
  end

  // HEAD REGISTER
  // The port register carries a reset, so it stays on the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 48'd0;
      out_tile_start <= 1'b0;
    end else if (load_write) begin
      out_data <= write_data[47:0];
      out_tile_start <= write_data[48];
    end else if (load_memory) begin
      out_data <= memory[read_pointer][47:0];
      out_tile_start <= memory[read_pointer][48];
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
