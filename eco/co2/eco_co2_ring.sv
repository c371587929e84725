// Layout change of CO-2 in the ring node: the flag, its acknowledge, its read and its clear.
module eco_co2_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       clamp_req,
  input  logic       ring_in_valid,
  input  logic       ring_in_data0,
  input  logic       data_beat,
  input  logic       execute_here,
  input  logic       execute_write,
  input  logic [3:0] execute_address,
  input  logic       read_bit,            // ring_out_data[0] as Rev A forms it
  output logic       clamp_ack,
  output logic       read_bit_flag        // the same with the flag read at address 5
);

  logic clamp_req_synced;
  logic clamp_set;
  logic clamp_clear;
  logic clamp_flag;
  logic at_clamp;

  ffe_sync u_clamp_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (clamp_req),
    .q     (clamp_req_synced)
  );

  assign at_clamp = ring_in_valid && data_beat && execute_here && execute_address == 4'd5;
  assign clamp_set = clamp_req_synced && !clamp_ack;
  assign clamp_clear = at_clamp && execute_write && ring_in_data0;
  assign read_bit_flag = read_bit || (at_clamp && !execute_write && clamp_flag);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clamp_ack <= 1'b0;
      clamp_flag <= 1'b0;
    end else begin
      clamp_ack <= clamp_req_synced;
      clamp_flag <= (clamp_flag && !clamp_clear) || clamp_set;
    end
  end

endmodule
