# Final database, extraction, netlist, DEF and the timing report from extracted parasitics
# Port budgets count from the built tree.
set ::clock_tree_built 1
source flow/scripts/open.tcl
global_connect

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set results $::env(FINAL_RESULTS)
file mkdir $results
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# Tap, filler and decap cells have no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $results/6_final.v -remove_cells $physical_only
write_sdc $results/6_final.sdc
write_def $results/6_final.def

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(STAGE_OUTPUT)
