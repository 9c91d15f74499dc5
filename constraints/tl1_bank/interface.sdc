# Port budgets, loads and derates of the bank partition, shared by its modes

# Environment of every port, the clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]

# Port budgets count from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# Request from the top's crossbar registers
set request_inputs [get_ports {breq_valid breq_cmd* breq_rob* breq_lanes* breq_tag* breq_set* breq_words* breq_arg*}]
set_input_delay {*}$outside -max $bank_budget(request_in) $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# Ready inputs and reset from top registers
set control_inputs [get_ports {bresp_ready miss_ready rst_n}]
set_input_delay {*}$outside -max $bank_budget(control_in) $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Fill beats from the top's fill register, which drives all four banks
set fill_inputs [get_ports {fill_valid fill_id* fill_beat fill_data*}]
set_input_delay {*}$outside -max $bank_budget(fill_in) $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# Responses, misses, credits and ready to top registers
set bank_outputs [get_ports {breq_credit breq_ready bresp_valid bresp_rob* bresp_lanes* bresp_data* miss_valid miss_tag* miss_set* miss_id* fill_ready}]
set_output_delay {*}$outside -max $bank_budget(bank_out) $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# Test pins pass straight through the top to its south edge
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $bank_budget(test_in) $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $bank_budget(test_out) [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
