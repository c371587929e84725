// Bit 1 of the identity read of change order CO-3, set in front of the ring node's output register.
module eco_co3_ident (
  input  logic       ring_in_valid,
  input  logic       data_beat,
  input  logic       execute_here,
  input  logic       execute_write,
  input  logic [3:0] execute_address,
  input  logic       data_before,
  output logic       data_after
);

  logic ident_read;

  // A read of IDENT forwards bit 1 high; every other beat passes as before
  assign ident_read = ring_in_valid && data_beat && execute_here && !execute_write && execute_address == 4'd0;
  assign data_after = data_before || ident_read;

endmodule
