# One mode's constraints as plain SDC for the hand-off
# The port budgets become delays against a register of the routed tree, so the written file needs
# no procedure of the sign-off installation.
set ::clock_tree_built 1
source flow/scripts/open.tcl
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(SDC_OUTPUT)]
write_sdc -no_timestamp $::env(SDC_OUTPUT)
