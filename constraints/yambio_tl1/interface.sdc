# Port budgets, drivers, loads and derates of the top level, shared by its modes

# Environment of every port, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The reorder buffer and signature macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# Port budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# Request port on the west edge
set request_inputs [get_ports {req_valid req_op* req_addr* req_tile* req_eot rst_n}]
set_input_delay {*}$outside -max $top_budget(request) $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $top_budget(request) [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Texel port on the west edge
set_input_delay {*}$outside -max $top_budget(texel) [get_ports tex_ready]
set_input_delay {*}$outside -min 0 [get_ports tex_ready]
set texel_outputs [get_ports {tex_valid tex_data*}]
set_output_delay {*}$outside -max $top_budget(texel) $texel_outputs
set_output_delay {*}$outside -min 0 $texel_outputs

# L2 miss and fill ports on the north edge
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_id* l2_fill_beat l2_fill_data*}]
set_input_delay {*}$outside -max $top_budget(l2) $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set l2_outputs [get_ports {l2_req_valid l2_req_line* l2_req_id* l2_fill_ready}]
set_output_delay {*}$outside -max $top_budget(l2) $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# Safety flag and test pins on the south edge
set test_inputs [get_ports [list test_mode scan_en scan_in* $idle_clock_port]]
set_input_delay {*}$outside -max $top_budget(test) $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set test_outputs [get_ports {safety_flag scan_out*}]
set_output_delay {*}$outside -max $top_budget(test) $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# Constant bank outputs: the miss ID is six bits wide and a bank's pending-request index five
# (24 entries), so each bank drives miss_id[5] low from a tie cell, and its timing views have no
# arc from that pin. The case analysis states that constant, so the miss arbiter's held ID bit 5
# and l2_req_id[5] are constant in every mode instead of unconstrained. The testbench's L2 model
# fails any request whose ID carries a pending-request index of 24 or more.
set_case_analysis 0 [get_pins {u_bank*/miss_id[5]}]
