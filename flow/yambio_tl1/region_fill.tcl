# Fill of each top region: its member cells' area against its rows, less the fixed cells there
proc region_fill {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set square [expr {double($micron) * $micron}]
  set fills {}
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
        if {$width > 0 && $height > 0} {
          set rows [expr {$rows + double($width) * $height / $square}]
        }
      }
    }
    set fixed 0.0
    foreach inst [$block getInsts] {
      if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set inst_box [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$inst_box xMin] >= $x0 && [$inst_box xMax] <= $x1 && [$inst_box yMin] >= $y0 && [$inst_box yMax] <= $y1} {
          set fixed [expr {$fixed + double([$inst_box getDX]) * [$inst_box getDY] / $square}]
          break
        }
      }
    }
    set cells 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {![$inst isFixed]} {
          set master [$inst getMaster]
          set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $square}]
        }
      }
    }
    set free [expr {$rows - $fixed}]
    set percent [expr {$free > 0 ? 100.0 * $cells / $free : 1e9}]
    lappend fills [list [$region getName] $free $cells $percent]
  }
  return $fills
}
