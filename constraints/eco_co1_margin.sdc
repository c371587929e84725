# CLOCK
# The margin block sits between two registers of clk, so a virtual clock at the 100 MHz period stands
# for them.
create_clock -name clk -period 10.0

# INPUTS AND OUTPUTS
# At 10 ns the empty stage leaves about 8.2 ns between its registers. The block takes 5 ns of it. The
# rest is held for the wires to the block and on to the capturing registers and for their buffers,
# which are longer when a later change builds the block from spare cells.
set_input_delay 1.0 -clock clk [all_inputs]
set_output_delay 4.0 -clock clk [all_outputs]

# The codes arrive through the stage's hold buffers, and each output drives about 100 um of wire to
# its register.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_1 -pin X [all_inputs]
set_load 0.02 [all_outputs]
