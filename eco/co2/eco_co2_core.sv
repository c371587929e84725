// Layout change of CO-2 in the core: the clamp test beside the collapse's sum registers, and the request.
module eco_co2_core (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,               // u_collapse/l0_s4_valid
  input  logic [3:0] sum18,               // bits 18 to 20 of each pixel's registered sum
  input  logic [3:0] sum19,
  input  logic [3:0] sum20,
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
    .sum18  (sum18),
    .sum19  (sum19),
    .sum20  (sum20),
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
