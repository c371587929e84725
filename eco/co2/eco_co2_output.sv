// Layout change of CO-2 at the collapse's output queue: the clamp marks, fed from the queue's registers.
module eco_co2_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_valid,
  input  logic [2:0] count,
  input  logic [2:0] read_pointer,
  input  logic [2:0] write_pointer,
  input  logic       skid_valid,
  input  logic       clamp,
  output logic       clamp_presented
);

  ffe_clamp_queue u_clamp_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .count           (count),
    .read_pointer    (read_pointer),
    .write_pointer   (write_pointer),
    .skid_valid      (skid_valid),
    .clamp           (clamp),
    .clamp_presented (clamp_presented)
  );

endmodule
