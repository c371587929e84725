# CLOCK
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]

# INPUTS
# The queue's inputs are outputs of its registers beside the marks, and the clamp comes from the
# test beside the sum registers, which it reached at about 2.9 ns in the layout.
set_input_delay 1.0 -clock clk [get_ports {write_valid count[*] read_pointer[*] write_pointer[*] skid_valid}]
set_input_delay 3.0 -clock clk [get_ports clamp]
set_false_path -from [get_ports rst_n]
