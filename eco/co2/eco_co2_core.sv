// Layout change of CO-2 in the core: the clamp test beside the collapse's adders, and the request.
module eco_co2_core (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,               // u_collapse/l0_s3_valid
  input  logic [3:0] carry,               // carry into bit 18 of each pixel's sum
  input  logic [3:0] high18,              // bits 18 to 20 of each sum's signed operand
  input  logic [3:0] high19,
  input  logic [3:0] high20,
  output logic       clamp_formed,        // to the clamp marks of the output queue
  input  logic       clamp_presented,
  input  logic       ring_live,
  input  logic       clamp_ack,
  output logic       clamp_req
);

  // Instance names follow the design's, so that the registers come out named as its synthesis names them.
  eco_co2_clamp_test u_collapse (
    .clk    (clk),
    .rst_n  (rst_n),
    .valid  (valid),
    .carry  (carry),
    .high18 (high18),
    .high19 (high19),
    .high20 (high20),
    .clamp  (clamp_formed)
  );

  ffe_clamp_report u_clamp_report (
    .clk       (clk),
    .rst_n     (rst_n),
    .clamp     (clamp_presented),
    .ring_live (ring_live),
    .clamp_req (clamp_req),
    .clamp_ack (clamp_ack)
  );

endmodule
