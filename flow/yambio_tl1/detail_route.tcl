# Top detailed route: the shared stage (flow/scripts/detail_route.tcl), with the H-tree's route
# guides drawn straight on M6 and M7 before the router starts.
#
# Global route takes the H-tree's nets along with the signals, and the spine's horizontal tracks
# are full where the H runs, so the congestion iterations detour them. On the top's first global
# route the H's centre net ran from the arm down to the south ring on M2 and back up on M7, about
# 560 um of guides for two loads 65 um away, and that one wire took 243 ps at SS (Top global
# route, in runs/). The H-tree's nets from the clock multiplexer to the column buffers are few
# and known by name, so this stage replaces their guides with a straight route: the net's long
# axis on M6 (horizontal) or M7 (vertical) through the driver's gcell, a jog on the other layer
# to each pin, and a via stack from M1 at each pin. The router then draws them there, over the
# banks' M1 to M5 and the signals below; the few gcells where the straight route adds a track to
# a full M6 or M7 are left to the router.

# The H-tree's nets, and the clock tree's inner nets: every clock net whose loads are buffers,
# clock gates, macros or banks, not flops. Leaf nets to the flops keep the router's guides.
proc htree_guide_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|ICG|HB|INV)} [$master getName]]} {
          set inner 0
          break
        }
      }
    }
    if {$inner} {
      lappend nets $net
    }
  }
  return $nets
}

proc htree_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
  }
  set m6 [lindex $layers 5]
  set m7 [lindex $layers 6]

  # A guide over gcells (x0, y0) to (x1, y1), on a layer, joined to via_layer at its ends
  proc guide {net layer via_layer gx0 gy0 gx1 gy1} {
    upvar step_x step_x step_y step_y
    set box [odb::new_Rect [expr {min($gx0, $gx1) * $step_x}] [expr {min($gy0, $gy1) * $step_y}] \
      [expr {(max($gx0, $gx1) + 1) * $step_x}] [expr {(max($gy0, $gy1) + 1) * $step_y}]]
    odb::dbGuide_create $net $layer $via_layer $box 0
  }

  set count 0
  set before_total 0.0
  set after_total 0.0
  foreach net [htree_guide_nets $block] {
    set pins {}
    set driver {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "H-tree net [$net getName]: pin [[$iterm getInst] getName] has no shape"
      }
      set cell [list [expr {int($x / $step_x)}] [expr {int($y / $step_y)}]]
      lappend pins $cell
      if {[$iterm isOutputSignal]} {
        set driver $cell
      }
    }
    if {[llength [$net getBTerms]] || $driver eq {} || [llength $pins] < 2} {
      error "H-tree net [$net getName]: expected one driver and cell loads only"
    }
    set gxs {}
    set gys {}
    foreach pin $pins {
      lappend gxs [lindex $pin 0]
      lappend gys [lindex $pin 1]
    }
    # A net within a few gcells, such as the multiplexer's output, keeps the router's guides.
    if {[tcl::mathfunc::max {*}$gxs] - [tcl::mathfunc::min {*}$gxs] < 4 &&
        [tcl::mathfunc::max {*}$gys] - [tcl::mathfunc::min {*}$gys] < 4} {
      continue
    }
    set before 0
    foreach g [$net getGuides] {
      set before [expr {$before + max([[$g getBox] dx], [[$g getBox] dy])}]
      odb::dbGuide_destroy $g
    }

    lassign $driver dx dy
    set horizontal [expr {[tcl::mathfunc::max {*}$gxs] - [tcl::mathfunc::min {*}$gxs] >= \
                          [tcl::mathfunc::max {*}$gys] - [tcl::mathfunc::min {*}$gys]}]
    set length 0
    if {$horizontal} {
      guide $net $m6 $m6 [tcl::mathfunc::min {*}$gxs] $dy [tcl::mathfunc::max {*}$gxs] $dy
      set length [expr {([tcl::mathfunc::max {*}$gxs] - [tcl::mathfunc::min {*}$gxs]) * $step_x}]
    } else {
      guide $net $m7 $m7 $dx [tcl::mathfunc::min {*}$gys] $dx [tcl::mathfunc::max {*}$gys]
      set length [expr {([tcl::mathfunc::max {*}$gys] - [tcl::mathfunc::min {*}$gys]) * $step_y}]
    }
    foreach pin $pins {
      lassign $pin px py
      # The jog from the trunk to the pin's gcell, and the via stack there and at the junction
      if {$horizontal} {
        set jx $px
        set jy $dy
        if {$py != $dy} {
          guide $net $m7 $m7 $px $dy $px $py
          set length [expr {$length + abs($py - $dy) * $step_y}]
        }
      } else {
        set jx $dx
        set jy $py
        if {$px != $dx} {
          guide $net $m6 $m6 $dx $py $px $py
          set length [expr {$length + abs($px - $dx) * $step_x}]
        }
      }
      guide $net $m6 $m7 $jx $jy $jx $jy
      guide $net $m7 $m7 $jx $jy $jx $jy
      for {set i 0} {$i < 6} {incr i} {
        guide $net [lindex $layers $i] [lindex $layers [expr {$i + 1}]] $px $py $px $py
      }
      guide $net $m7 $m7 $px $py $px $py
    }
    set micron [$block getDbUnitsPerMicron]
    set before_total [expr {$before_total + double($before) / $micron}]
    set after_total [expr {$after_total + double($length) / $micron}]
    if {[regexp {^htree_(trunk|centre|column|bank|tap)} [$net getName]]} {
      puts [format "H-tree guide %-14s %d pins, %s, guides %.0f um before, %.0f um of M6 and M7 now" \
      [$net getName] [llength $pins] [expr {$horizontal ? "M6 trunk" : "M7 trunk"}] \
        [expr {double($before) / $micron}] [expr {double($length) / $micron}]]
    }
    incr count
  }
  if {$count == 0} {
    error "no H-tree net found"
  }
  puts [format "Clock guides redrawn on %d nets: %.0f um of guides before, %.0f um of M6 and M7 now" \
    $count $before_total $after_total]
}

# The shared stage opens the database and then calls detailed_route; the guides are redrawn
# between the two, once. The router's iterations are capped. On the top's first detailed route
# each iteration took about 9 minutes on 8 threads, and the violations fell slowly (13,903 after
# the second optimization iteration, 9,031 after the third, 7,792 after the fourth, 7,080 after
# the fifth), so an uncapped run would not end in a working session. What is left stands in the router's
# report and in signoff's routing and drc checks. The antenna rounds reroute only their nets.
set ::top_drt_end_iter 6
set ::top_drt_antenna_end_iter 3
rename detailed_route detailed_route_stock
proc detailed_route {args} {
  if {![info exists ::htree_guides_drawn]} {
    htree_guides
    set ::htree_guides_drawn 1
    set end_iter $::top_drt_end_iter
  } else {
    set end_iter $::top_drt_antenna_end_iter
  }
  detailed_route_stock {*}$args -droute_end_iter $end_iter
}

source flow/scripts/detail_route.tcl
