# Opens a stage's input database with its timing corners and constraints

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# A report names the mode whose constraints it reads as they stand.
# The flow itself leaves the test controls free, so that shift paths get hold repair as well.
# They settle while the clocks are stopped, so the flow does not time their own setup.
if {[info exists ::env(MODE_SDC)]} {
  read_sdc $::env(MODE_SDC)
} else {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[llength [$block getTrackGrids]]} {
  source $::env(FASTROUTE_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(STAGE_REPORTS)]} {
  file mkdir $::env(STAGE_REPORTS)
}
