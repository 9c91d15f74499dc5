# Global placement around the fixed macros and pins
source flow/scripts/open.tcl

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

write_db $::env(STAGE_OUTPUT)
