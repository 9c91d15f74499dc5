# Bank ports on the spine-facing edges, in the northwest orientation
source flow/scripts/open.tcl

set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc span {edge length from to} {
  return [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# The south edge faces the west arm and the east edge the north arm, so the die's centre,
# where the crossbar, the response registers and the fill broadcast sit, is at this edge's
# south-east corner.

# South edge, from the corner west: requests, then fills below the data channels' mouths,
# where the fill buffer feeds the macros without crossing one, then reset and test pins
set_io_pin_constraint -region [span bottom $width 0.82 0.98] \
  -pin_names [port_names {breq_*}]
set_io_pin_constraint -region [span bottom $width 0.30 0.80] \
  -pin_names [port_names {fill_*}]
set_io_pin_constraint -region [span bottom $width 0.12 0.28] \
  -pin_names [port_names {rst_n scan_en test_mode scan_in* scan_out*}]

# East edge, from the corner north: responses, then misses
set_io_pin_constraint -region [span right $height 0.03 0.45] \
  -pin_names [port_names {bresp_*}]
set_io_pin_constraint -region [span right $height 0.47 0.65] \
  -pin_names [port_names {miss_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# The clock pin sits on M5 in the middle of the data channel nearest the centre, where the top's
# tree reaches it from M6. Over a macro it would leave the bank's own root no way out below M6.
# The power grid keeps its M5 straps half a pitch away on either side.
set clock_x [expr {$width / 2}]
set best_distance 1e9
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    if {abs($middle - $width / 2) < $best_distance} {
      set best_distance [expr {abs($middle - $width / 2)}]
      set clock_x $middle
    }
  }
}

# On an M5 track, or the router finds no access to it
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set clock_x [expr {($track_origin + round(($clock_x * $micron - $track_origin) / double($track_step)) * $track_step) / double($micron)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$height / 2}]] \
  -pin_size {0.024 0.240}

write_db $::env(STAGE_OUTPUT)
