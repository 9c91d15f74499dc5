# Port buffers, electrical repair, setup repair and legal placement
source flow/scripts/open.tcl
source flow/scripts/fences.tcl

estimate_parasitics -placement
buffer_ports
# A level may cap the length of a net between repeaters (MAX_WIRE_LENGTH_UM).
set wire_length {}
if {[info exists ::env(MAX_WIRE_LENGTH_UM)]} {
  set wire_length [list -max_wire_length $::env(MAX_WIRE_LENGTH_UM)]
}
repair_design {*}$wire_length
join_fences
# Repeaters over a bank far from every fence need a longer search (DETAIL_PLACEMENT_MAX_DISPLACEMENT).
set displacement {}
if {[info exists ::env(DETAIL_PLACEMENT_MAX_DISPLACEMENT)]} {
  set displacement [list -max_displacement $::env(DETAIL_PLACEMENT_MAX_DISPLACEMENT)]
}
detailed_placement {*}$displacement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
join_fences
detailed_placement {*}$displacement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $::env(STAGE_OUTPUT)
