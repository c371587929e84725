# CLOCK
create_clock -name clk -period 13.333 [get_ports clk]

# INPUTS
# The queue's inputs are register outputs, the clamp comes from the test beside the adders, and the
# sink's ready has the port's budget.
set_input_delay 1.5 -clock clk [get_ports {write_valid out_valid count[*] read_pointer[*] write_pointer[*]}]
set_input_delay 3.0 -clock clk [get_ports clamp]
set_input_delay 6.7 -clock clk [get_ports out_ready]
set_false_path -from [get_ports rst_n]
