# Global route, then repair with global-route parasitics
# Port budgets count from the built tree.
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/fences.tcl

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
set iterations [expr {[info exists ::env(GRT_CONGESTION_ITERATIONS)] ? $::env(GRT_CONGESTION_ITERATIONS) : 50}]
# A level whose overflow the congestion iterations do not clear hands it to the detailed router
set congestion {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
global_route -congestion_iterations $iterations {*}$congestion \
  -congestion_report_file $::env(STAGE_REPORTS)/congestion.rpt -verbose

# Repair
estimate_parasitics -global_routing
set wire_length {}
if {[info exists ::env(MAX_WIRE_LENGTH_UM)]} {
  set wire_length [list -max_wire_length $::env(MAX_WIRE_LENGTH_UM)]
}
repair_design {*}$wire_length
join_fences
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp

# No hold repair here. On the bank it met 12,190 ps of hold TNS with global-route parasitics
# (worst -70 ps), and its buffers overflowed the incremental route (GRT-0232). Hold is left to
# the tree stage and to an ECO on the routed database.

# Cells that repair moved or added are legalized and their nets routed again
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental {*}$congestion -congestion_report_file $::env(STAGE_REPORTS)/congestion_incremental.rpt

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(STAGE_OUTPUT)
