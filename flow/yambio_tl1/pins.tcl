# Top ports on the edges of the plan, each group facing the banks or units that it serves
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

proc span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# Spine centre lines, from the banks as the macro stage placed them
set bank0 [[$block findInst u_bank0] getBBox]
set bank1 [[$block findInst u_bank1] getBBox]
set bank2 [[$block findInst u_bank2] getBBox]
set vertical_arm [expr {([$bank0 xMax] + [$bank1 xMin]) / 2.0 / $micron}]

# West edge: requests enter beside the request region north of the ROB macros, and texels and
# reset leave and enter beside the output region, from the signature table up to the west arm.
proc lowest_box {region_name} {
  set boxes [[[ord::get_db_block] findRegion $region_name] getBoundaries]
  return [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] 0]
}
set request_box [lowest_box request]
set output_box [lowest_box output]
set_io_pin_constraint -region [span left [expr {[$request_box yMin] / $micron}] [expr {[$request_box yMax] / $micron - 2}]] \
  -pin_names [port_names {req_*}]
set_io_pin_constraint -region [span left [expr {[$output_box yMin] / $micron + 6}] [expr {[$bank2 yMax] / $micron}]] \
  -pin_names [port_names {tex_*}]
set_io_pin_constraint -region [span left [expr {[$output_box yMin] / $micron}] [expr {[$output_box yMin] / $micron + 5}]] \
  -pin_names [port_names {rst_n}]

# North edge: fills over the fill router on either side of the vertical arm, misses east of it
# over the miss arbiter
set l2_reach $::env(L2_RING_REACH_UM)
set_io_pin_constraint -region [span top [expr {$vertical_arm - $l2_reach + 10}] [expr {$vertical_arm + $l2_reach - 10}]] \
  -pin_names [port_names {l2_fill_*}]
set_io_pin_constraint -region [span top [expr {$vertical_arm + $l2_reach + 5}] [expr {$width - 8}]] \
  -pin_names [port_names {l2_req_*}]

# South edge: test pins and chains along the whole edge, so that the east banks' chains need not
# cross the die, and the safety flag by the signature unit
set_io_pin_constraint -region [span bottom 14 [expr {$width - 8}]] \
  -pin_names [port_names {safety_flag test_clk test_mode scan_en scan_in* scan_out*}]

# The clock enters at the southwest corner, beside the clock multiplexer.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$::env(WEST_RING_WIDTH) / 2.0}] 0] \
  -pin_size {0.024 0.240}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_OUTPUT)
