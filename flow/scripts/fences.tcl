# Cells that repair adds join no fence. Before each legalization, a cell that lies inside a fence,
# or over a macro within 70 um of one (half a bank; a level may set FENCE_REACH_UM), joins that
# fence, so that the legalizer neither fails on it nor moves it far from the channel.
proc join_fences {} {
  set block [ord::get_db_block]
  set reach_um [expr {[info exists ::env(FENCE_REACH_UM)] ? $::env(FENCE_REACH_UM) : 70}]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $fences]} {
    return
  }
  # A macro's halo counts as the macro, which also covers the sliver between two abutting macros
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set over_macro 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set over_macro 1
        break
      }
    }
    set best ""
    set best_distance $reach
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      set distance [expr {($x < $x0 ? $x0 - $x : ($x >= $x1 ? $x - $x1 : 0)) + \
        ($y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 : 0))}]
      if {$distance == 0 || ($over_macro && $distance < $best_distance)} {
        set best $group
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $best addInst $inst
      incr joined
    }
  }

  # Repair gives a new buffer its driver's group, wherever the buffer lies. One that lies outside
  # its fence, beyond the legalizer's reach, moves to the nearest point inside the fence.
  set moved 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set inside 0
    set best_distance 1e18
    foreach box [[$group getRegion] getBoundaries] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [expr {[$box xMax] - $width}]
      set y1 [expr {[$box yMax] - $height}]
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
      set new_x [expr {min(max($x, $x0), $x1)}]
      set new_y [expr {min(max($y, $y0), $y1)}]
      set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $new_x $new_y]
      }
    }
    if {!$inside} {
      $inst setLocation {*}$best
      incr moved
    }
  }
  puts "Fences: $joined cells joined, $moved cells moved inside"
}
