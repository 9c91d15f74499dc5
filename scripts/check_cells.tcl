# Hold-buffer area and SLVT share of one level's routed database, in openroad

set database $::env(CHECK_DB)
set level $::env(CHECK_LEVEL)
set report_file $::env(CHECK_REPORT)
set hold_limit [expr {[info exists ::env(HOLD_AREA_LIMIT_PCT)] ? $::env(HOLD_AREA_LIMIT_PCT) : 10}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25}]

read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count standard cells only. Macros, the banks, and the physical-only tap, filler and decap
# cells stay out of both shares.
set cells 0
set cell_area 0.0
set slvt 0
set hold_count 0
set hold_area 0.0
set hold_masters {}
set delay_cells_elsewhere 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> threshold]} {
    error "cell [$inst getName] has master $master_name, which is neither a macro nor an ASAP7 cell"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {$threshold eq "SL"} {
    incr slvt
  }

  # repair_timing names every buffer that it inserts for hold hold<N>, inside whatever
  # hierarchical prefix the instance took, and the ECO's own delay cells are hold_eco<N>.
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold(_eco)?[0-9_]+$} $leaf]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $master_name
  } elseif {[string match HB* $master_name]} {
    incr delay_cells_elsewhere
  }
}
if {!$cells} {
  error "$database holds no standard cells"
}

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt / $cells}]

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "level $level, database $database"
puts $report [format "standard cells %d, area %.1f um2 (macros, taps, fillers and decaps left out)" $cells $cell_area]
puts $report [format "hold buffers %d (instances named hold<N> and hold_eco<N>), area %.1f um2, %.2f %% of cell area" $hold_count $hold_area $hold_pct]
dict for {name count} $hold_masters {
  puts $report "  $name $count"
}
puts $report "HB delay cells not named hold<N>: $delay_cells_elsewhere"
puts $report [format "SLVT cells %d of %d, %.2f %% (masters ending in _SL)" $slvt $cells $slvt_pct]
close $report

set failed 0
proc result {name passed figure limit} {
  global failed
  if {!$passed} {
    set failed 1
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit"
}
result ${level}_hold_buffer_area [expr {$hold_pct < $hold_limit}] [format "%.2f%%" $hold_pct] "<${hold_limit}%"
result ${level}_slvt_share [expr {$slvt_pct <= $slvt_limit}] [format "%.2f%%" $slvt_pct] "<=${slvt_limit}%"
exit $failed
