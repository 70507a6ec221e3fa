# Broken constraints for the hand-off read-back test: pin u_none/D is named
# without a query, which the timer only warns about
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {d[*]}]
set_output_delay 100 -clock clk [get_ports q]
set_false_path -to u_none/D
