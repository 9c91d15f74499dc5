# Bank macros: data macros in mirrored pairs along the north edge, tag macros beside them
source flow/scripts/open.tcl

set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

# Macro origins sit on the M3/M5 track and site grid in x, and on the row and M4 track grid in y
proc grid_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc grid_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Data macros
# Macro k holds bytes 16k to 16k+15 of each line, so macros 0 and 1 take fill beat 0 and macros 2
# and 3 beat 1. Each pair faces its pins (left edge at R0) across a channel that opens south to the logic.
set data_macros [instances_of fakeram_256x128]
lassign [master_size fakeram_256x128] data_width data_height
set channel $::env(DATA_CHANNEL_WIDTH)
set data_bottom [grid_down [expr {$core_top - $data_height}] 2.16]
set x [grid_up $core_left 0.432]
set channels {}
foreach {west east} $data_macros {
  place_macro -macro_name $west -orientation MY -location [list $x $data_bottom]
  set channel_left [expr {$x + $data_width}]
  set x [grid_up [expr {$x + $data_width + $channel}] 0.432]
  place_macro -macro_name $east -orientation R0 -location [list $x $data_bottom]
  lappend channels [list $channel_left $x]
  set x [grid_up [expr {$x + $data_width}] 0.432]
}

# Each channel's own logic (its data_channel instance) is fenced into the channel, next to the
# macro pins that it reads and writes, so that only its 128 lane bits and the fill data cross the
# channel's mouth. Left outside, that logic spread east of the east pair, and global route then
# overflowed across the macro, which has no horizontal track below M6.
# The fence spans the macros' halos as well, so that a cell that global placement leaves there
# joins the fence and is legalized inside it rather than far below the channel.
foreach span $channels index {0 1} {
  lassign $span left right
  set region [odb::dbRegion_create $block "data_channel_$index"]
  odb::dbBox_create $region [expr {round($left * $micron)}] [expr {round($data_bottom * $micron)}] \
    [expr {round($right * $micron)}] [expr {round(($data_bottom + $data_height) * $micron)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region "data_channel_$index"]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isBlock] && [string match "u_data_stage/g_channel?$index?.u_channel/*" $name]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "No cells found for data channel $index"
  }
  puts "Data channel $index: $members cells fenced in [format %.3f $left] to [format %.3f $right] um"
}

# Tag macros
# One column east of the data pairs, pins facing east toward the compare logic
set tag_macros [instances_of fakeram7_64x28]
lassign [master_size fakeram7_64x28] tag_width tag_height
set tag_left [grid_up [expr {$x + 2 * $::env(MACRO_HALO)}] 0.432]
set tag_y $data_bottom
foreach tag $tag_macros {
  place_macro -macro_name $tag -orientation MY -location [list $tag_left $tag_y]
  set tag_y [expr {$tag_y + [grid_up [expr {$tag_height + 2 * $::env(MACRO_HALO)}] 2.16]}]
}

# Rows end a halo away from each macro, and tap cells go in. A row piece narrower than the
# strap pitch could miss every M5 strap, so none is kept.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width [expr {$::env(PDN_STRAP_PITCH) + 0.6}]

write_db $::env(STAGE_OUTPUT)
