# Constraints of the scan port check's bad input: every scan port on the core clock's budget
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk -max 5000 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 5000 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0 [get_ports {scan_out[*]}]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
