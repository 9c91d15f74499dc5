# Parasitics of a routed database, for the ECO stage that follows it
# The extraction drops the router's patches, so it runs in a session of its own that writes no
# database.
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/net_names.tcl
rename_colliding_nets

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
