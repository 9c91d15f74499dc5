# Abstract of a routed level for the level above: its LEF, or its Liberty at one corner
set ::clock_tree_built 1
source flow/scripts/open.tcl
file mkdir [file dirname $::env(ABSTRACT_FILE)]

if {$::env(ABSTRACT_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
} else {
  # One corner per session: with several loaded, every view would get the slow clock-to-output.
  if {[llength $::env(CORNERS)] != 1} {
    error "A timing view needs a session with one corner, not $::env(CORNERS)"
  }
  read_spef $::env(ABSTRACT_SPEF)
  write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_VIEW) \
    -cell_name $::env(DESIGN_NAME) $::env(ABSTRACT_FILE)
}
