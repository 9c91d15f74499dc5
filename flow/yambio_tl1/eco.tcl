# Top ECO round: the shared round (flow/scripts/eco.tcl) with its setup repair bounded.
#
# On the routed top, setup misses by about 400 ps at some 1,500 endpoints, and the shared round's
# setup repair ran 75 minutes on extracted parasitics without ending its first 1,500 iterations
# (release clone, commit ac8f03b), which took a top rebuild beyond a working session. The top's
# round therefore gives setup repair -max_iterations ECO_SETUP_ITERATIONS, keeps its electrical and
# hold repair whole, and is the top's only ECO round; the bank keeps its four. The option does not
# count endpoints: with 300, the release run's repair table reached iteration 1,776 and ended with
# 1,014 of 1,492 endpoints failing (-349.4 to -309.4 ps).
rename repair_timing repair_timing_stock
proc repair_timing {args} {
  if {"-setup" in $args && [info exists ::env(ECO_SETUP_ITERATIONS)]} {
    lappend args -max_iterations $::env(ECO_SETUP_ITERATIONS)
    puts "Setup repair bounded at $::env(ECO_SETUP_ITERATIONS) iterations"
  }
  repair_timing_stock {*}$args
}

# Hold repair puts its buffers where the channels are full. With the legalizer's default search
# (500 sites, 100 rows) the top's round failed on 14 of the 91 cells it had to place (DPL-0036,
# release clone, commit de2db80), so its legalization searches as far as the global-route
# stage's does.
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  detailed_placement_stock -max_displacement {2000 300} {*}$args
}

source flow/scripts/eco.tcl
