# Global placement of the top's cells in the channels around the fixed banks and macros
source flow/scripts/open.tcl

# Routability-driven placement inflates the cells in the narrow channels until it cannot converge
# (it ended at 21% overflow) and pushes the reorder buffer's control far east of its macros,
# which cost 450 ps. Timing-driven placement at a higher density keeps it near the west arm.
global_placement -density $::env(PLACE_DENSITY) -timing_driven

write_db $::env(STAGE_OUTPUT)
