# One mode's constraints as plain SDC for the hand-off
# The port budgets become delays against a register of the routed tree, so the written file needs
# no procedure of the sign-off installation. open.tcl reads the SDC before any parasitics, where
# at_mean_arrival would pick its reference register on the bare tree; the SDC is read again here
# on the level's extracted parasitics, so that the register is the one picked with them in.
set ::clock_tree_built 1
source flow/scripts/open.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(MODE_SPEF)
}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(SDC_OUTPUT)]
write_sdc -no_timestamp $::env(SDC_OUTPUT)
