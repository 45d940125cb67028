# ecs_partition functional mode

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Functional mode holds scan and memory test off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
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
set outside [at_mean_arrival clk]

# Ingress updates from the top's port buffers
set ingress_inputs [get_ports {ing_valid[*] ing_set[*] ing_dest[*]}]
set_input_delay {*}$outside -max 530 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 530 [get_ports {ing_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ing_ready[*]}]

# Candidates and wins on the spine
set_output_delay {*}$outside -max 700 [get_ports {cand_valid[*] cand_ingress[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cand_valid[*] cand_ingress[*]}]
set_input_delay {*}$outside -max 700 [get_ports {win[*]}]
set_input_delay {*}$outside -min 0 [get_ports {win[*]}]

# Interval broadcast, reset and memory test control from the spine
set spine_inputs [get_ports {ivl_* rst_n mbist_start mbist_select[*]}]
set_input_delay {*}$outside -max 700 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 700 [get_ports {mbist_done mbist_result[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_result[*]}]

# Test ports, held or idle in this mode
set test_inputs [get_ports {test_mode scan_en mbist_mode scan_in[*]}]
set_input_delay {*}$outside -max 700 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
