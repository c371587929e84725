// Clamp test of CO-2 beside the collapse's sum registers, from the top three bits of each sum.
module eco_co2_clamp_test (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,               // u_collapse/l0_s4_valid
  input  logic [3:0] sum18,               // bits 18 to 20 of each pixel's registered sum
  input  logic [3:0] sum19,
  input  logic [3:0] sum20,
  output logic       clamp
);

  logic [3:0] clamp_pixels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_pixels <= 4'd0;
    end else begin
      clamp_pixels <= valid ? (sum18 | sum19 | sum20) : 4'd0;
    end
  end

  assign clamp = |clamp_pixels;

endmodule
