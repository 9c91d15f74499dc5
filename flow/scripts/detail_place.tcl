# Port buffers, electrical repair, setup repair and legal placement
source flow/scripts/open.tcl
source flow/scripts/fences.tcl

estimate_parasitics -placement
buffer_ports
repair_design
join_fences
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $::env(STAGE_OUTPUT)
