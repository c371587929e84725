// Layout change of CO-2 in the core: the clamp test from the collapse's sum carries, and the request.
module eco_co2_core (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,               // u_collapse/l0_s3_valid
  input  logic [3:0] carry,               // carry into bit 18 of each pixel's sum
  input  logic [3:0] high18,              // bits 18 to 20 of each sum's signed operand
  input  logic [3:0] high19,
  input  logic [3:0] high20,
  input  logic       ring_live,
  input  logic       clamp_ack,
  output logic       clamp_req
);

  logic [3:0] carry19;
  logic [3:0] carry20;
  logic [3:0] out_of_range;
  logic       clamp;

  // The other operand is below 2^18, so bits 18 to 20 of the sum take only the carry.
  for (genvar q = 0; q < 4; q++) begin : g_pixel
    assign carry19[q] = high18[q] & carry[q];
    assign carry20[q] = high19[q] & carry19[q];
    assign out_of_range[q] = (high18[q] ^ carry[q]) | (high19[q] ^ carry19[q]) | (high20[q] ^ carry20[q]);
  end

  assign clamp = valid && (|out_of_range);

  ffe_clamp_report u_clamp_report (
    .clk       (clk),
    .rst_n     (rst_n),
    .clamp     (clamp),
    .ring_live (ring_live),
    .clamp_req (clamp_req),
    .clamp_ack (clamp_ack)
  );

endmodule
