// Testbench configuration that builds the design with two level-0 lanes.
config mitre_ffe_tb_two_lanes;
  design mitre_ffe_tb;
  instance mitre_ffe_tb.dut use #(.LANES(2));
endconfig
