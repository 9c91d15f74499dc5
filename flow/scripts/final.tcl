# Final database, netlist, DEF, extraction and the timing report from extracted parasitics
# Port budgets count from the built tree.
set ::clock_tree_built 1
source flow/scripts/open.tcl
global_connect
define_process_corner -ext_model_index 0 X

# Tap, filler and decap cells have no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}

# extract_parasitics drops the detailed router's patches from the database, so the database
# and the DEF that the GDS is streamed from are written ahead of it.
set results $::env(FINAL_RESULTS)
file mkdir $results
write_db $::env(STAGE_OUTPUT)
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells $physical_only
write_sdc $results/6_final.sdc

# Extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
