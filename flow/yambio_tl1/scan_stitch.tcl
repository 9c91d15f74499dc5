# Top scan chains, ordered by clock quadrant, with a lockup latch at every change of quadrant
source flow/scripts/open.tcl

set micron [$block getDbUnitsPerMicron]

source flow/yambio_tl1/scan_lockups.tcl

# Legal places first: the quadrant of a cell near a centre line is decided by the row and site
# that the legalizer gives it, and later legalization moves cells much less. The buffers that
# timing-driven global placement added join the fences they lie in first.
source flow/scripts/fences.tcl
join_fences
detailed_placement

set flops_by_quadrant [dict create nw {} ne {} se {} sw {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_quadrant [clock_quadrant $inst] $inst
  }
}

# Serpentine inside each quadrant: bands of ten rows, left to right in even bands and right to
# left in odd ones
set band_height [expr {10 * 0.27 * $micron}]
proc serpentine {flops} {
  global band_height
  set ordered {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int($y / $band_height)}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend ordered [list $band $x $flop]
  }
  # Tcl's lsort is stable, so the second sort keeps the x order inside each band
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set flops {}
  foreach entry $ordered {
    lappend flops [lindex $entry 2]
  }
  return $flops
}

# Chain bounds: equal lengths, the first chains one flop longer where the count does not divide
set chain_count $::env(SCAN_CHAINS)
set flop_count 0
dict for {name flops} $flops_by_quadrant {
  incr flop_count [llength $flops]
}
set chain_starts {}
for {set chain 0} {$chain <= $chain_count} {incr chain} {
  set base [expr {$flop_count / $chain_count}]
  set extra [expr {$flop_count % $chain_count}]
  lappend chain_starts [expr {$chain * $base + min($chain, $extra)}]
}

# Quadrant order: each way round the die from each quadrant, so that a chain only ever steps to a
# neighbouring quadrant. Keep the order in which the fewest quadrant changes fall inside a chain.
set best_order {}
set best_changes -1
foreach ring {{nw ne se sw} {nw sw se ne}} {
  for {set start 0} {$start < 4} {incr start} {
    set order [concat [lrange $ring $start end] [lrange $ring 0 [expr {$start - 1}]]]
    set changes 0
    set position 0
    foreach name [lrange $order 0 end-1] {
      incr position [llength [dict get $flops_by_quadrant $name]]
      if {$position > 0 && $position < $flop_count && $position ni $chain_starts} {
        incr changes
      }
    }
    if {$best_changes < 0 || $changes < $best_changes} {
      set best_order $order
      set best_changes $changes
    }
  }
}
set ordered {}
foreach name $best_order {
  lappend ordered {*}[serpentine [dict get $flops_by_quadrant $name]]
}
puts "Scan order: [join $best_order { }], [join [lmap name $best_order {llength [dict get $flops_by_quadrant $name]}] { }] flops"

# Stitch. SDFH has only QN, so every flop inverts.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [lindex $chain_starts $chain]
  set last [expr {[lindex $chain_starts [expr {$chain + 1}]] - 1}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lrange $ordered $first $last] {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low; that tie cell goes once the port takes the chain's end.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
}

# Lockup latches at the changes of quadrant, with their supplies from the grid's own rules
place_scan_lockups $chain_count
global_connect

write_db $::env(STAGE_OUTPUT)
