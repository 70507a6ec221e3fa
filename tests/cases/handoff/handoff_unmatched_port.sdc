# Broken constraints for the hand-off read-back test: port e does not exist
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {e}]
set_output_delay 100 -clock clk [get_ports q]
