# Top global route: the shared stage (flow/scripts/global_route.tcl) with the platform's layer
# adjustment on every layer, which the regions of the top's plan should route with in at most
# ten congestion iterations (route.mk).

# Repair after global route adds cells where the west ring and the west end of the spine are
# full. With the legalizer's default search of 27 um one run failed there on 133 cells
# (DPL-0036), so the stage's legalization searches as far as the tree stage's does.
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  detailed_placement_stock -max_displacement {2000 300} {*}$args
}

source flow/scripts/global_route.tcl
