# tiny_block shift mode, with its budgets from another file
set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl
current_design tiny_block
create_clock -name clk -period 10000 [get_ports {clk}]
set_input_delay 100.000000 {*}[at_mean_arrival clk] [get_ports {a}]
set_output_delay 100.000000 {*}[at_mean_arrival clk] [get_ports {y}]
