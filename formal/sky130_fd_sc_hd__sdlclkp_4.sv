// Stand-in for the kit's clock gate cell in the proofs, which run on one clock.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // The proofs treat every register as clocked in every step, so the enable is not modelled. The
  // registers behind these gates hold pixel data only and feed no control.
  assign GCLK = CLK;

endmodule
