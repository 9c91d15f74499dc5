# Detailed route, antenna repair and filler cells
# Port budgets count from the built tree.
set ::clock_tree_built 1
source flow/scripts/open.tcl

# The routing layers are those that open.tcl sets for global route.
set route_args [list -output_drc $::env(STAGE_REPORTS)/route_drc.rpt -save_guide_updates -verbose 1]
if {[info exists ::env(DETAIL_ROUTE_ITERATIONS)]} {
  lappend route_args -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
}
detailed_route {*}$route_args

# Antenna repair reroutes only the nets that it changed
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(STAGE_REPORTS)/antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
