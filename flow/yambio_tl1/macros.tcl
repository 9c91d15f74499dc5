# Top macros: the four banks around the spine, the reorder buffer and signature macros in the west ring
source flow/scripts/open.tcl

set micron [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_height {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc grid_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc grid_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Bank origins from the floorplan
set bank_height [master_height tl1_bank]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set origin($name) [[odb::dbStringProperty_find $block "bank_origin_$name"] getValue]
}
set west_bank_edge [lindex $origin(u_bank0) 0]
set arm_top [lindex $origin(u_bank0) 1]
set south_bank_edge [lindex $origin(u_bank2) 1]
set arm_bottom [expr {$south_bank_edge + $bank_height}]

# Reorder buffer and signature macros
# They stand upright against the west banks' outer edges, which carry no ports, with their pin
# edge (west at R0) toward the port registers of the west ring. Origins sit on the M5 track
# pitch in x and on the row and M4 track grid in y, so every pin is on a track.
set pitch [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $micron}]
set row_grid 2.16
set macro_width [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getWidth]) / $micron}]
set macro_x [grid_down [expr {$west_bank_edge - $macro_width}] $pitch]

# The signature table just above the south ring, which keeps the corner's rows for the clock
# entry
set signature [lindex [instances_of fakeram7_256x32] 0]
set signature_y [grid_up [expr {$south_bank_edge + $::env(MACRO_HALO)}] $row_grid]
place_macro -macro_name $signature -orientation R0 -location [list $macro_x $signature_y]

# The ROB pair: lanes 2-3 above the west arm, and lanes 0-1 on the signature table, which leaves
# the west ring between them and beside the arm to the texel output registers
foreach name [instances_of fakeregfile_128x64] {
  if {[string match *low* $name]} {
    set rob_low $name
  } else {
    set rob_high $name
  }
}
set rob_low_y [grid_up [expr {$signature_y + [master_height fakeram7_256x32] + 2 * $::env(MACRO_HALO)}] $row_grid]
place_macro -macro_name $rob_low -orientation R0 -location [list $macro_x $rob_low_y]
place_macro -macro_name $rob_high -orientation R0 \
  -location [list $macro_x [grid_up $arm_top $row_grid]]

# Rows end a halo away from each macro, and a narrower one from each bank, whose edges carry
# pins on M4 and M5 only. So rows are cut around the top's macros before the banks are placed.
# The slivers of row left between a macro's halo and the core edge are not kept.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

# Banks
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  lassign $origin($name) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
cut_rows -halo_width_x $::env(BANK_HALO) -halo_width_y $::env(BANK_HALO) -row_min_width $::env(ROW_MIN_WIDTH)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 -halo_width_y 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-40s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
      [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
  }
}

source flow/yambio_tl1/regions.tcl

write_db $::env(STAGE_OUTPUT)
