# Scan chains stitched in placement order, from scan_in[i] to scan_out[i]
source flow/scripts/open.tcl

set micron [$block getDbUnitsPerMicron]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# Serpentine order: bands of ten rows, left to right in even bands and right to left in odd ones
set band_height [expr {10 * 0.27 * $micron}]
set ordered {}
foreach flop $scan_flops {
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

# Equal chains in that order; SDFH has only QN, so every stage inverts
set chain_count $::env(SCAN_CHAINS)
set flop_count [llength $ordered]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry [lrange $ordered $first $last] {
    set flop [lindex $entry 2]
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

write_db $::env(STAGE_OUTPUT)
