# Constraints of the reset path check's bad input
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports q]
# rst_n is asynchronous, so bound it to one period without a hold check
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
