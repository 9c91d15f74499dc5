# Timing of one mode at the slow corner, with cell counts and the threshold voltage mix
source flow/scripts/open.tcl

if {[llength [$block getRows]] && [llength [get_nets -hierarchical *]]} {
  estimate_parasitics -placement
}

set report $::env(REPORT_FILE)
file mkdir [file dirname $report]
set out [open $report w]
puts $out "design $::env(DESIGN_NAME), constraints $::env(MODE_SDC), database [file tail $::env(STAGE_INPUT)]"
puts $out ""

# Cells by kind and threshold voltage
set counts {cells 0 flops 0 scan_flops 0 clock_gates 0 macros 0 buffers 0 L 0 R 0 SL 0}
set cell_area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> threshold] || [string match TAPCELL* $name]} {
    continue
  }
  dict incr counts cells
  dict incr counts $threshold
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[string match SDFH* $name]} { dict incr counts scan_flops }
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
puts $out [format "cells %d (tap and end cells not counted), area %.1f um2" [dict get $counts cells] $cell_area]
puts $out [format "flops %d, of which scan %d; clock gates %d; buffers %d; macros %d" \
  [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts clock_gates] \
  [dict get $counts buffers] [dict get $counts macros]]
foreach threshold {L R SL} {
  puts $out [format "threshold %-2s %6d cells, %5.1f %%" $threshold [dict get $counts $threshold] \
    [expr {100.0 * [dict get $counts $threshold] / max(1, [dict get $counts cells])}]]
}
puts $out ""

# Slack summary over both corners: setup binds at the slow one, hold at the fast one
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [expr {1e12 * min(0, [sta::worst_slack_cmd max])}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $out [format "setup worst slack %.1f ps, hold worst slack %.1f ps (before the clock tree)" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $out ""
close $out

# The worst paths at the slow corner
report_checks -path_delay max -corner slow -format end -group_path_count 30 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -12 $report]
