# CLOCK
create_clock -name clk -period 13.333 [get_ports clk]

# INPUTS
# The carries into bit 18 come from the collapse's adders late in the cycle; the other inputs are
# register outputs.
set_input_delay 11.0 -clock clk [get_ports {carry[*]}]
set_input_delay 1.5 -clock clk [get_ports {valid high18[*] high19[*] high20[*] clamp_ack ring_live}]

# The marks of the output queue sit by the port, a few gates after their registers.
set_input_delay 3.0 -clock clk [get_ports clamp_presented]
set_false_path -from [get_ports rst_n]
