// Valid input of the gate that forms bit 1 of the ring node's output data, for change order CO-3.
module eco_co3_ident (
  input  logic       ring_in_valid,
  input  logic       data_beat,
  input  logic       execute_here,
  input  logic       execute_write,
  input  logic [3:0] execute_address,
  output logic       valid_gated
);

  logic ident_read;

  // A read of IDENT holds the gate's valid term low, which drives bit 1 high
  assign ident_read = ring_in_valid && data_beat && execute_here && !execute_write && execute_address == 4'd0;
  assign valid_gated = ring_in_valid && !ident_read;

endmodule
