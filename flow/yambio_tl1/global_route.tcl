# Top global route: the shared stage (flow/scripts/global_route.tcl) with layer-wise adjustments.
#
# The top's cells sit in 12 um channels, and their horizontal wires run along the channels on M2
# and M4, or over the banks on M6. With 0.25 on every layer, the congestion iterations had not
# removed the overflow in the spine after 35 of 50 iterations (over 45 minutes). M6 and M7 carry
# only the top's long wires and have no pin access, so they are derated far less than M2 to M5:
# with 0.15 on M2 to M5 and 0.05 on M6 and M7 the overflow reached 0 after 29 iterations, with
# 598,000 um of wire, against 646,000 um with 0.25 on M2 to M5 (runs: Top global route).
# With the regions of the top's plan, the platform's 0.25 on every layer still left 10,564
# overflows after the 10 congestion iterations, over the banks (M6 and M7) and in the vertical
# arm and west ring (runs: Top regions from the data flow). These values replace the single
# GRT_LAYER_ADJUSTMENT that the shared stage applies.
#
# M2 to M4 are derated more, because the detailed router needs them for pin access among the
# channels' cells and the global router does not see that. On one global-route database the
# router's second iteration left 46,867 violations with 0.15 on M2 to M4, 26,252 with 0.5 on M2
# and 0.35 on M3, and 16,430 with the values below (runs: Top pin access in the channels).
set ::top_layer_adjustments {M2 0.65 M3 0.5 M4 0.3 M5 0.15 M6-M7 0.05}

rename set_global_routing_layer_adjustment set_global_routing_layer_adjustment_all
proc set_global_routing_layer_adjustment {layers adjustment} {
  foreach {top_layers top_adjustment} $::top_layer_adjustments {
    set_global_routing_layer_adjustment_all $top_layers $top_adjustment
  }
  puts "Layer adjustments $::top_layer_adjustments (in place of $layers $adjustment)"
}

# Repair after global route adds cells where the west ring and the west end of the spine are
# full. With the legalizer's default search of 27 um one run failed there on 133 cells
# (DPL-0036), so the stage's legalization searches as far as the tree stage's does.
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  detailed_placement_stock -max_displacement {2000 300} {*}$args
}

# Buffer removal in repair_timing crashed the stage with global-route parasitics on the
# regions' floorplan (signal 11 in Resizer::stitchTrees, after GRT-0304 on the write merger's
# repeaters), so the top's repair keeps the buffers that placement and repair_design put in.
rename repair_timing repair_timing_stock
proc repair_timing {args} {
  repair_timing_stock -skip_buffer_removal {*}$args
}

# The platform has no antenna diode cell, so the shared stage's antenna repair finds nothing to
# insert (GRT-0246). On the congested top it then left the block with no routes at all: the next
# parasitics estimate stopped the stage (EST-0005) and no database was written. With the miss
# arbiter in the east arm, the stage that routed the whole block again after it ended with 5,194
# overflows, against 2,149 before repair. So the top's stage skips antenna repair here (the
# detailed route stage checks antennas on the routed wires), checks for routes after its
# incremental route, routes the whole block again where there are none, and fails if even that
# leaves none.
proc ensure_routes {step} {
  if {[grt::have_routes]} {
    return
  }
  puts "No global routes after $step: routing the whole block again"
  global_route_stock -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    {*}[expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}] \
    -congestion_report_file $::env(STAGE_REPORTS)/congestion_[string map {{ } _} $step].rpt -verbose
  if {![grt::have_routes]} {
    error "No global routes after $step and a second global route"
  }
}
rename global_route global_route_stock
proc global_route {args} {
  global_route_stock {*}$args
  if {"-end_incremental" in $args} {
    ensure_routes "incremental route"
  }
}
# The shared stage routes again only once, after repair_timing, so repair_timing estimated the
# nets that repair_design had changed without their routes: GRT-0304 on 279 nets during repair,
# EST-0026 on 236 pins of repair's repeaters after the incremental route, and setup from -167.4 ps
# after repair to -321.2 ps at the stage's end (write merger in the vertical arm, 8 threads). As
# the platform's own stage does, the top's legalizes and routes again right after repair_design,
# and estimates the parasitics on those routes before repair_timing.
rename repair_design repair_design_stock
proc repair_design {args} {
  repair_design_stock {*}$args
  global_route_stock -start_incremental
  join_fences
  detailed_placement
  global_route_stock -end_incremental \
    {*}[expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}] \
    -congestion_report_file $::env(STAGE_REPORTS)/congestion_repair_design.rpt
  ensure_routes "incremental route after repair_design"
  estimate_parasitics -global_routing
}
rename repair_antennas repair_antennas_stock
proc repair_antennas {args} {
  puts "Antenna repair skipped at global route: the platform has no diode cell"
}

source flow/scripts/global_route.tcl
