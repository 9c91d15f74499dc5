# Bank outline from the starting utilization and the die plan
source flow/scripts/open.tcl

set micron [$block getDbUnitsPerMicron]

# Macro and cell area of the scan netlist
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($macro_area + $cell_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# Four copies sit 2 x 2 around the spine inside the rings, and the die is ASPECT wide per unit height:
#   2 W + west ring + spine + outer ring = ASPECT (2 H + spine + 2 outer rings)
# so W = ASPECT H + offset. The core is the outline less the margin on each side.
set aspect $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set offset [expr {($aspect * ($::env(SPINE_WIDTH) + 2 * $::env(OUTER_RING_WIDTH)) \
  - $::env(WEST_RING_WIDTH) - $::env(SPINE_WIDTH) - $::env(OUTER_RING_WIDTH)) / 2.0}]

# (ASPECT H + offset - 2 margin) (H - 2 margin) = core target, solved for H
set a $aspect
set b [expr {$offset - 2 * $margin - 2 * $margin * $aspect}]
set c [expr {-2 * $margin * ($offset - 2 * $margin) - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set width [expr {$aspect * $height + $offset}]

# Width on the site and M3/M5 track grids, height on pairs of rows
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($height / 0.54) * 0.54}]

initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# One tie cell per constant load, as synthesis left a single one
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_low/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_high/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set report [open $::env(STAGE_REPORTS)/floorplan.txt w]
puts $report [format "macro area      %9.1f um2" $macro_area]
puts $report [format "cell area       %9.1f um2" $cell_area]
puts $report [format "outline         %9.3f x %.3f um" $width $height]
puts $report [format "core area       %9.1f um2" $core_area]
puts $report [format "utilization     %9.1f %%" [expr {100 * ($macro_area + $cell_area) / $core_area}]]
close $report
puts [exec cat $::env(STAGE_REPORTS)/floorplan.txt]

write_db $::env(STAGE_OUTPUT)
