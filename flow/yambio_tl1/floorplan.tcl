# Top outline from the bank's abstract and the die plan
source flow/scripts/open.tcl

set micron [$block getDbUnitsPerMicron]
set bank [[ord::get_db] findMaster tl1_bank]
set bank_width [expr {double([$bank getWidth]) / $micron}]
set bank_height [expr {double([$bank getHeight]) / $micron}]

# The banks' pins lie on their own M4 and M5 tracks. A copy keeps them on the top's tracks only
# if its origin is on the track pitch, or, where it is mirrored, half a pitch off it.
set pitch [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $micron}]
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set margin $::env(CORE_MARGIN)

proc on_grid {value pitch phase} {
  return [expr {round(($value - $phase) / $pitch) * $pitch + $phase}]
}
proc on_grid_below {value pitch phase} {
  return [expr {floor(($value - $phase) / $pitch + 1e-6) * $pitch + $phase}]
}

# Columns: the west ring, the west banks (R0 and MX), the vertical arm, the east banks (MY and R180)
set west_ring [on_grid_below $::env(WEST_RING_WIDTH) $pitch 0]
set east_column [on_grid_below [expr {$west_ring + $bank_width + $::env(SPINE_WIDTH)}] $pitch \
  [expr {fmod(-$bank_width, $pitch) + $pitch / 2}]]
set vertical_arm [expr {$east_column - $west_ring - $bank_width}]

# Rows: the south ring, the south banks (MX and R180), the horizontal arm, the north banks
set south_ring [on_grid $::env(OUTER_RING_WIDTH) $pitch [expr {fmod(-$bank_height, $pitch) + $pitch / 2}]]
set north_row [on_grid_below [expr {$south_ring + $bank_height + $::env(SPINE_WIDTH)}] $pitch 0]
set horizontal_arm [expr {$north_row - $south_ring - $bank_height}]

# The die height holds whole rows in the core. The width follows from the aspect ratio and holds
# whole sites, which with this margin gives the ratio exactly.
set aspect $::env(DIE_ASPECT_RATIO)
set height [expr {$north_row + $bank_height + $::env(OUTER_RING_WIDTH)}]
set height [expr {round(($height - 2 * $margin) / $row_height) * $row_height + 2 * $margin}]
set width [expr {round(($aspect * $height - 2 * $margin) / $site_width) * $site_width + 2 * $margin}]
set north_ring [expr {$height - $north_row - $bank_height}]
set east_ring [expr {$width - $east_column - $bank_width}]

foreach channel {west_ring vertical_arm east_ring south_ring horizontal_arm north_ring} {
  if {[set $channel] > 12.0 + 1e-6} {
    error "The $channel is [set $channel] um wide, over the plan's limit of 12 um"
  }
}

initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Bank origins, lower left corner of each copy, kept in the database for the macro stage
set origins [list \
  u_bank0 [list $west_ring $north_row R0] \
  u_bank1 [list $east_column $north_row MY] \
  u_bank2 [list $west_ring $south_ring MX] \
  u_bank3 [list $east_column $south_ring R180]]
foreach {name origin} $origins {
  odb::dbStringProperty_create $block "bank_origin_$name" $origin
}

# One tie cell per constant load, as synthesis left a single one
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_low/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_high/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

set report [open $::env(STAGE_REPORTS)/floorplan.txt w]
puts $report [format "bank            %9.3f x %.3f um" $bank_width $bank_height]
puts $report [format "die             %9.3f x %.3f um, ratio %.5f" $width $height [expr {$width / $height}]]
puts $report [format "core            %9.3f x %.3f um" [expr {$width - 2 * $margin}] [expr {$height - 2 * $margin}]]
foreach channel {west_ring vertical_arm east_ring south_ring horizontal_arm north_ring} {
  puts $report [format "%-15s %9.3f um" [string map {_ " "} $channel] [set $channel]]
}
foreach {name origin} $origins {
  puts $report [format "%-15s %9.3f %9.3f %s" $name {*}$origin]
}
close $report
puts [exec cat $::env(STAGE_REPORTS)/floorplan.txt]

write_db $::env(STAGE_OUTPUT)
