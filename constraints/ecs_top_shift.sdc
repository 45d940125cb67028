# ecs_top scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Test mode opens every clock gate and passes rst_n and presetn around their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# The macros stay on their functional inputs during shift.
set_case_analysis 0 [get_ports mbist_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The wheel macro has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# APB
set apb_inputs [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Chain 85 is clocked by pclk, so its scan ports are timed against pclk
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[85]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[85]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[85]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[85]}]

# Every other port, the other scan_in and scan_out bits included
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 85} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_inputs [get_ports [concat {rst_n ing_valid[*] ing_set[*] ing_dest[*] fb_* test_mode scan_en mbist_mode} $core_scan_in]]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports [concat {ing_ready[*] grant_valid[*] grant_ingress[*]} $core_scan_out]]
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Crossings between clk and pclk
# The clocks are asynchronous in shift too, so bound each crossing to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
