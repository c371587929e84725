// Clamp test of CO-2 beside the collapse's adders, built from the carry into bit 18 of each sum.
module eco_co2_clamp_test (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,               // u_collapse/l0_s3_valid
  input  logic [3:0] carry,               // carry into bit 18 of each pixel's sum
  input  logic [3:0] high18,              // bits 18 to 20 of each sum's signed operand
  input  logic [3:0] high19,
  input  logic [3:0] high20,
  output logic       clamp
);

  logic [3:0] out_of_range;
  logic [3:0] clamp_pixels;

  // The other operand is below 2^18, so bits 18 to 20 of the sum take only the carry. With the
  // carry last to settle, each test is a choice between two values of the high bits.
  for (genvar q = 0; q < 4; q++) begin : g_pixel
    assign out_of_range[q] = carry[q] ?
        (!high18[q] || (high19[q] != high18[q]) || (high20[q] != (high19[q] && high18[q]))) :
        (high18[q] || high19[q] || high20[q]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_pixels <= 4'd0;
    end else begin
      clamp_pixels <= valid ? out_of_range : 4'd0;
    end
  end

  assign clamp = |clamp_pixels;

endmodule
