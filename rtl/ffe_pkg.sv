// Shared widths and the energy code of the fused entries.
package ffe_pkg;

  localparam int PIXEL_BITS = 12;
  localparam int COEF_BITS = 14;
  localparam int ENERGY_BITS = 28;
  localparam int CODE_BITS = 14;
  localparam int FRAME_BITS = 4;

  // ENTRY LAYOUT
  localparam int ENTRY_COEF_LSB = 0;
  localparam int ENTRY_CODE_LSB = 14;
  localparam int ENTRY_FRAME_LSB = 28;

  // Floating code: five exponent bits over nine mantissa bits, exact below 1024.
  function automatic logic [CODE_BITS-1:0] energy_code(input logic [ENERGY_BITS-1:0] energy);
    logic [4:0] top;
    logic [8:0] mantissa;
    top = 5'd0;
    for (int bit_index = 9; bit_index < ENERGY_BITS; bit_index++) begin
      if (energy[bit_index]) begin
        top = 5'(bit_index);
      end
    end
    if (top == 5'd0) begin
      energy_code = CODE_BITS'(energy[8:0]);
    end else begin
      mantissa = 9'(energy >> (top - 5'd9));
      energy_code = {top - 5'd8, mantissa};
    end
  endfunction

endpackage
