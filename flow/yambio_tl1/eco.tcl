# Top ECO round: the shared round (flow/scripts/eco.tcl) with its setup repair bounded.
#
# On the routed top, setup misses by about 400 ps at some 1,500 endpoints, and the shared round's
# setup repair ran 75 minutes on extracted parasitics without ending its first 1,500 iterations
# (release clone, commit ac8f03b), which took a top rebuild beyond a working session. The top's
# round therefore stops setup repair after ECO_SETUP_ITERATIONS endpoints (the worst ones, which
# repair_timing takes first), keeps its electrical and hold repair whole, and is the top's only
# ECO round; the bank keeps its four.
rename repair_timing repair_timing_stock
proc repair_timing {args} {
  if {"-setup" in $args && [info exists ::env(ECO_SETUP_ITERATIONS)]} {
    lappend args -max_iterations $::env(ECO_SETUP_ITERATIONS)
    puts "Setup repair bounded at $::env(ECO_SETUP_ITERATIONS) iterations"
  }
  repair_timing_stock {*}$args
}

source flow/scripts/eco.tcl
