# CLOCK
create_clock -name clk -period 10.0 [get_ports clk]

# INPUTS
# The sums and the valid come straight from the collapse's registers beside the test, so the test
# has the rest of the cycle. The marks of the output queue sit by the port, a few gates after their
# registers and about 600 um away.
set_input_delay 1.0 -clock clk [get_ports {valid sum18[*] sum19[*] sum20[*]}]
set_input_delay 3.0 -clock clk [get_ports clamp_presented]
set_input_delay 1.0 -clock clk [get_ports {clamp_ack ring_live}]
set_false_path -from [get_ports rst_n]
