# ecs_top memory test mode

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Memory test runs at speed with scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The engines drive the macros in this mode.
set_case_analysis 1 [get_ports mbist_mode]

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

# Ingress updates from the adjacent queue managers
set ingress_inputs [get_ports {ing_valid[*] ing_set[*] ing_dest[*]}]
set_input_delay {*}$core_outside -max 470 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 470 [get_ports {ing_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ing_ready[*]}]

# Egress feedback across the die
set_input_delay {*}$core_outside -max 640 [get_ports {fb_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {fb_*}]

# Grant bus
set_output_delay {*}$core_outside -max 530 [get_ports {grant_valid[*] grant_ingress[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {grant_valid[*] grant_ingress[*]}]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Test ports, held or idle in this mode
# Chains 0 to 84 are clocked by clk and chain 85 by pclk, so each scan port is timed against the clock
# of its chain.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 85} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set test_inputs [get_ports [concat {test_mode scan_en mbist_mode} $core_scan_in]]
set_input_delay {*}$core_outside -max 470 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 470 [get_ports {scan_in[85]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[85]}]
set_output_delay {*}$apb_outside -max 470 [get_ports {scan_out[85]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[85]}]

# Resets
# rst_n is asynchronous and only clears the reset synchronizer, so bound it to one core period
# without a hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and only clears its synchronizer, so bound it to one APB period without a
# hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The APB handshake crosses through two-flop synchronizers with its data held, so bound each crossing
# to one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
