# tiny_block shift mode
set_units -time ps -capacitance fF
current_design tiny_block
create_clock -name clk -period 10000 [get_ports {clk}]
set_input_delay 100.000000 -clock [get_clocks {clk}] [get_ports {a}]
set_output_delay 100.000000 -clock [get_clocks {clk}] [get_ports {y}]
