# Top ECO round: the shared round (flow/scripts/eco.tcl) with its setup repair bounded and limited
# to threshold flavor swaps, slow routed wires split halfway, hold buffers moved onto their loads
# and long clock leaves split.
#
# On the routed top, setup misses by about 400 ps at some 1,500 endpoints, and the shared round's
# setup repair ran 75 minutes on extracted parasitics without ending its first 1,500 iterations
# (release clone, commit ac8f03b), which took a top rebuild beyond a working session. The top's
# round therefore gives setup repair -max_iterations ECO_SETUP_ITERATIONS, keeps its electrical and
# hold repair whole, and is the top's only ECO round; the bank keeps its four. The option does not
# count endpoints: with 300, the release run's repair table reached iteration 1,776 and ended with
# 1,014 of 1,492 endpoints failing (-349.4 to -309.4 ps).
#
# Setup repair only swaps threshold flavors. In the release run at commit a200d1d the round's setup
# repair resized 261 cells up and swapped pins on 239, on top of 855 flavor swaps, and took the
# extracted worst slack from -321.8 to -298.6 ps. Every resized cell changes its footprint and
# every pin swap its nets, so their wires were destroyed and laid again, through the horizontal
# arm: the round's route ended at 2,178 violations against the detailed route's 439, and the final
# stage read -330.3 ps, worse than the extraction before repair. A flavor swap keeps the cell's
# pins and place, so its wires stay, but not for the hold buffers: the swap also takes HB4xp67_R
# to BUFx4_SL, which the round counts as a changed cell (footprint, flow/scripts/eco.tcl). In the
# release run at commit 3e65c36 it took 216 of the tree stage's 1,139 hold buffers so, and their
# fill data nets were laid again over up to 494 um against 86 um (runs/, Release run of the
# current flow, section Fifth start). The setup repair therefore leaves the HB delay cells as
# they are, as the bank's closing round does.
rename repair_timing repair_timing_stock
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -sequence vt_swap
    puts "Setup repair by threshold flavor swaps only"
    if {[info exists ::env(ECO_SETUP_ITERATIONS)]} {
      lappend args -max_iterations $::env(ECO_SETUP_ITERATIONS)
      puts "Setup repair bounded at $::env(ECO_SETUP_ITERATIONS) iterations"
    }
    split_slow_wires
    set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
    set_dont_touch $delay_cells
    repair_timing_stock {*}$args
    unset_dont_touch $delay_cells
    return
  }
  repair_timing_stock {*}$args
}

# The round's route runs six optimization iterations, as the top's detailed route does, not the
# four that route.mk gives (which the clock tree stage on also reads, so it is set here). In the
# release run at commit a200d1d its four left 2,921 and then 2,178 violations, a quarter fewer
# each, at 9 to 11 minutes an iteration.
set ::env(ECO_ROUTE_ITERATIONS) 6

# Hold repair puts its buffers where the channels are full. With the legalizer's default search
# (500 sites, 100 rows) the top's round failed on 14 of the 91 cells it had to place (DPL-0036,
# release clone, commit de2db80), so its legalization searches as far as the global-route
# stage's does.
#
# Hold repair times the net that its new buffer drives without a wire (EST-0027), while the
# driver's net keeps its routed extraction, and it places the buffer between the two. In the
# release run (commit 6e8409d) hold12821, an HB4xp67 on l2_fill_data[69], stood 14.3 um from its
# driver and 51.5 um short of its load, drove 68.9 fF at a 1,704 ps slew, and the final stage
# read -1,007.4 ps against -309.4 ps after repair. Each new hold buffer is therefore moved onto the
# centre of its loads before legalization, so that the driver's own net keeps the long wire that
# its extraction describes and the buffer drives only the short one that repair assumed. A chain
# of new buffers is moved from its last buffer back, one pass a link.
proc hold_buffer_targets {} {
  set targets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::routed_cells $name] || ![regexp {(^|/)hold[0-9]+$} $name]} {
      continue
    }
    dict set targets $name $inst
  }
  return $targets
}

proc load_center {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return {}
    }
    set count 0
    set x 0
    set y 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      set box [[$load getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count == 0} {
      return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  return {}
}

proc move_hold_buffers {} {
  set buffers [hold_buffer_targets]
  set ::hold_buffer_goal {}
  for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} $buffers {
      set center [load_center $inst]
      if {$center eq {}} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {[lindex $center 0] - [$master getWidth] / 2}]
      set y [expr {[lindex $center 1] - [$master getHeight] / 2}]
      $inst setLocation $x $y
      dict set ::hold_buffer_goal $name [list $x $y]
      # Repair gave the buffer its driver's fence; it takes its loads' instead, if they share one.
      set group [load_group $inst]
      if {[$inst getGroup] ne $group} {
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        if {$group ne "NULL"} {
          $group addInst $inst
        }
      }
    }
  }
  puts "ECO: [dict size $::hold_buffer_goal] of [dict size $buffers] new hold buffers moved onto their loads"
  join_fences
}

proc load_group {inst} {
  set groups {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          set groups [lsort -unique [concat $groups [list [[$load getInst] getGroup]]]]
        }
      }
    }
  }
  if {[llength $groups] == 1} {
    return [lindex $groups 0]
  }
  return NULL
}

proc report_moves {{goals hold_buffer_goal} {what "moved hold buffers"} {where "load centre"}} {
  set far 0
  set worst 0
  set worst_name {}
  dict for {name goal} [set ::$goals] {
    set inst [$::block findInst $name]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - [lindex $goal 0]) + abs($y - [lindex $goal 1])) / [$::block getDbUnitsPerMicron]}]
    if {$distance > 10} {
      incr far
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
  }
  puts [format "ECO: after legalization %d %s stand over 10 um from their %s, farthest %s at %.1f um" \
    $far $what $where $worst_name $worst]
}

# A pin that loses its access point in the round's route stops it (DRT-1231), and the next attempt
# destroys that pin's net (flow/scripts/eco.tcl). In the release run at commit d60759d the first
# two attempts stopped on the D pins of u_write_merger/age_head[1] and then age_head[5], two of
# seven flops of one master stacked in one column, so each attempt found the next flop of the
# stack. Each listed net is therefore widened to the nets of every cell of the same master in the
# same column as a flop that the net enters and within 5 um of it (nets of more than eight pins,
# such as scan enable and resets, and clocks aside), before the round reads the list after its
# incremental global route.
proc widen_reroute_list {} {
  set file $::env(STAGE_REPORTS)/$::env(RUN_LOG_NAME_STEM)_reroute.txt
  if {![file exists $file]} {
    return
  }
  set channel [open $file]
  set listed [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  set columns [dict create]
  foreach name $listed {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
          continue
        }
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        dict lappend columns "[[$inst getMaster] getName] $x" $y
      }
    }
  }
  set names [dict create]
  foreach name $listed {
    dict set names $name 1
  }
  set reach [expr {5 * [$::block getDbUnitsPerMicron]}]
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    set column "[[$inst getMaster] getName] $x"
    if {![dict exists $columns $column]} {
      continue
    }
    set stacked 0
    foreach listed_y [dict get $columns $column] {
      if {abs($y - $listed_y) <= $reach} {
        set stacked 1
      }
    }
    if {!$stacked} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$iterm getSigType] ne "CLOCK" &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] <= 8} {
        dict set names [$net getName] 1
      }
    }
  }
  set channel [open $file w]
  puts $channel [join [dict keys $names] \n]
  close $channel
  puts "ECO: [llength $listed] nets listed by earlier attempts widened to [dict size $names] nets of the cells stacked with theirs"
}

# The round's detailed route reads a guide set for every net without wires. In the release run at
# commit f1da54f it stopped while reading them, in all six attempts: "Guide is not connected to
# design for net u_output_buffer/_0272_" (DRT-0218), a net on which a hold buffer's input had taken
# the place of a scan input. A session on the database before that route (written by the round's
# own steps from the same route database) counted 3,775 nets without wires. 2,219 of them had only
# the guides that the detailed route had stored in the routed database, with no guide marked as
# reaching a pin as the global router marks its own. 2,173 of these had been routed, had the same
# pins, and had a cell that setup repair had swapped to another threshold flavor, and their wires
# were gone; 20 had a new hold buffer on them. The incremental global route had laid none of them
# again, and a second incremental route after reconnecting a pin of each changed none of them. So each
# such net whose stored guides do not join its pins (guides on one layer that touch, on
# neighbouring layers that overlap, each pin touching one on its own layer) gets one more guide on
# each layer from its lowest pin's to two above, over its pins' box widened to whole global-route
# cells. With that done for the 530 nets that needed it, the detailed route read the guides and
# started its first iteration (scratch session on that database).

# A pin's layer (its lowest) and its box
proc guide_pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set level 99
    set layer NULL
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set candidate [$box getTechLayer]
        if {$candidate ne "NULL" && [$candidate getRoutingLevel] > 0 && [$candidate getRoutingLevel] < $level} {
          set level [$candidate getRoutingLevel]
          set layer $candidate
        }
      }
    }
    set box [$iterm getBBox]
    lappend points [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend points [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
      break
    }
  }
  return $points
}

proc guide_find {parents i} {
  upvar $parents parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

# 1 when a net's guides and pins form one connected set: guides on one layer that touch, guides on
# neighbouring layers that overlap, and each pin touching a guide on its own layer
proc guides_connected {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set points [guide_pin_points $net]
  if {[llength $points] < 2} {
    return 1
  }
  if {[llength $guides] == 0} {
    return 0
  }
  set n [llength $guides]
  array set parent {}
  for {set i 0} {$i < $n + [llength $points]} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $n} {incr i} {
    lassign [lindex $guides $i] li ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
      lassign [lindex $guides $j] lj bx0 by0 bx1 by1
      if {$li == $lj} {
        set joined [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
      } elseif {abs($li - $lj) == 1} {
        set joined [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
      } else {
        set joined 0
      }
      if {$joined} {
        set parent([guide_find parent $i]) [guide_find parent $j]
      }
    }
  }
  set k $n
  foreach point $points {
    lassign $point level px0 py0 px1 py1
    set found 0
    for {set i 0} {$i < $n} {incr i} {
      lassign [lindex $guides $i] li ax0 ay0 ax1 ay1
      if {$li == $level && $ax0 <= $px1 && $px0 <= $ax1 && $ay0 <= $py1 && $py0 <= $ay1} {
        set parent([guide_find parent $k]) [guide_find parent $i]
        set found 1
      }
    }
    if {!$found} {
      return 0
    }
    incr k
  }
  set root [guide_find parent 0]
  for {set i 1} {$i < $k} {incr i} {
    if {[guide_find parent $i] != $root} {
      return 0
    }
  }
  return 1
}

# A guide on each layer from the lowest pin's to two above it (or to the highest pin's), over the
# pins' box widened to whole global-route cells
proc add_pin_box_guides {net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set low 99
  set high 0
  foreach point [guide_pin_points $net] {
    lassign $point level x0 y0 x1 y1
    set low [expr {min($low, $level)}]
    set high [expr {max($high, $level)}]
    lappend px $x0 $x1
    lappend py $y0 $y1
  }
  set die [$block getDieArea]
  set x0 [expr {[tcl::mathfunc::min {*}$px] / $step_x * $step_x}]
  set y0 [expr {[tcl::mathfunc::min {*}$py] / $step_y * $step_y}]
  set x1 [expr {min(([tcl::mathfunc::max {*}$px] / $step_x + 1) * $step_x, [$die xMax])}]
  set y1 [expr {min(([tcl::mathfunc::max {*}$py] / $step_y + 1) * $step_y, [$die yMax])}]
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= max($high, $low + 2)} {
      dict set layers $level $layer
    }
  }
  dict for {level layer} $layers {
    set up [expr {$level + 1}]
    set via [expr {[dict exists $layers $up] ? [dict get $layers $up] : $layer}]
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via $box 0
  }
}

proc mend_stored_guides {} {
  set stale 0
  set mended 0
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set stored 1
    foreach guide [$net getGuides] {
      if {[$guide isConnectedToTerm]} {
        set stored 0
        break
      }
    }
    if {!$stored} {
      continue
    }
    incr stale
    if {![guides_connected $net]} {
      add_pin_box_guides $net
      incr mended
      if {![guides_connected $net]} {
        error "ECO: the guides of [$net getName] still do not join its pins"
      }
    }
  }
  puts "ECO: $stale nets without wires keep the detailed route's stored guides; $mended of them had guides that do not join their pins, and got guides over their pins"
}

# The incremental global route destroys the wires of every net on a cell that changed while it
# ran, a flavor swap included, and lays none of them again. On the seventh start's route database
# (scratch sessions, commit 1f9230b) ten cells swapped from R to SL by replace_cell kept all 22 of
# their nets' wires until global_route -end_incremental, and had none after it, nor a guide from
# it. A flavor swap keeps the cell's pins and place, so the round copies the wires of such nets
# onto nets of their own before the incremental route ends, and gives each net that the route
# left without wires and without a new guide its copy back. Taking the wires off instead made
# the route lay 3,032 untouched nets again, and 575 of the swapped ones. Nets whose wires the
# shared round destroyed on purpose have none to keep.
proc swap_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::routed_masters $name] || [dict get $::routed_masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    if {![dict exists $::routed_cells $name] || [dict get $::routed_cells $name] ne [footprint $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

rename global_route global_route_stock
proc global_route {args} {
  if {"-start_incremental" in $args} {
    set ::routed_masters [dict create]
    foreach inst [$::block getInsts] {
      dict set ::routed_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  set kept {}
  if {"-end_incremental" in $args} {
    widen_reroute_list
    foreach net [swap_nets] {
      set copy [odb::dbNet_create $::block eco_keep[expr {[llength $kept] / 2}]]
      [odb::dbWire_create $copy] append [$net getWire]
      lappend kept $net $copy
    }
  }
  global_route_stock {*}$args
  if {"-end_incremental" in $args} {
    set restored 0
    foreach {net copy} $kept {
      set rerouted 0
      foreach guide [$net getGuides] {
        if {[$guide isConnectedToTerm]} {
          set rerouted 1
          break
        }
      }
      if {[$net getWire] eq "NULL" && !$rerouted} {
        set wire [$copy getWire]
        $wire detach
        $wire attach $net
        incr restored
      }
      odb::dbNet_destroy $copy
    }
    puts "ECO: wires of $restored of [expr {[llength $kept] / 2}] nets on cells that only changed flavor put back after the incremental global route"
    mend_stored_guides
  }
}

# A leaf net of the tree builder can hold flops far apart: in the release run at commit 6e8409d,
# clkbuf_2_0_0_htree_tap_se_regs (a BUFx12f) drove twelve flops from (163.6, 68.9) to
# (186.6, 132.6) um, and the whole run read a clock slew of 196.8 ps at TT on them, against 60 ps.
# Before repair, such a net is split: its flops are halved along the longer side of their box,
# and the half farther from the buffer gets a copy of the buffer at its centre, on the buffer's
# own input net, so that no level is added; each part is split again while its flops and buffer
# span more than 80 um (half-perimeter; the release run's leaves reach 93 um, and only the one above
# missed the slew limit).
set clock_leaf_span_um 80
proc leaf_span {driver sinks} {
  lassign [$driver getLocation] x0 y0
  set xs [list $x0]
  set ys [list $y0]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_clock_leaf {driver sinks limit} {
  lassign [leaf_span $driver $sinks] width height
  if {$width + $height <= $limit || [llength $sinks] < 2} {
    return
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $sinks {
    list $iterm [lindex [[$iterm getInst] getLocation] $axis]
  }]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
  set own [lindex [$driver getLocation] $axis]
  set low_reach [expr {abs($own - [lindex [[[lindex $low 0] getInst] getLocation] $axis])}]
  set high_reach [expr {abs($own - [lindex [[[lindex $high end] getInst] getLocation] $axis])}]
  if {$low_reach > $high_reach} {
    set near $high
    set far $low
  } else {
    set near $low
    set far $high
  }
  set x 0
  set y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $far]}]
  set y [expr {$y / [llength $far]}]
  incr ::clock_leaf_copies
  set name "clock_leaf_copy$::clock_leaf_copies"
  set copy [odb::dbInst_create $::block [$driver getMaster] $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType [[[$driver findITerm Y] getNet] getSigType]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  # The copy takes its flops' fence, if they share one (load_group, below).
  set group [load_group $copy]
  if {$group ne "NULL"} {
    $group addInst $copy
  }
  split_clock_leaf $driver $near $limit
  split_clock_leaf $copy $far $limit
}

proc split_clock_leaves {} {
  set ::clock_leaf_copies 0
  set limit [expr {$::clock_leaf_span_um * [$::block getDbUnitsPerMicron]}]
  set split 0
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != [llength [[$output getNet] getITerms]] - 1} {
      continue
    }
    lassign [leaf_span $inst $sinks] width height
    if {$width + $height > $limit} {
      puts [format "ECO: clock leaf %s spans %.1f um over %d flops" [$inst getName] \
        [expr {double($width + $height) / [$::block getDbUnitsPerMicron]}] [llength $sinks]]
      split_clock_leaf $inst $sinks $limit
      incr split
    }
  }
  puts "ECO: $split clock leaves split with $::clock_leaf_copies copies of their buffers"
}

# Slow routed wires
# The round's repair_design times a net by wire load models (EST-0027 in the release run at commit
# a200d1d), not by the routed wire that the extraction describes, and it left
# u_rob/u_ram_low/place4245/A at 526.6 ps of slew and output6972/A at 529.3 ps: a BUFx16f drives a
# long routed wire whose far end is slow, and on the worst ROB write path the wire alone took
# 250 ps. A net whose loads read over three quarters of the slew limit at any corner gets a buffer
# halfway between its driver and those loads, which take the buffer's output; each half of the
# wire then has about a quarter of the whole wire's delay. Nets that a port drives and clock nets
# are left to the repair and the tree.
# The split comes after repair_design and before setup repair. The driver's net keeps its
# extraction, which still holds the whole wire, so until the route lays the two halves the driver
# is timed as slow as before; repair_design, which had the split nets before it, would resize the
# drivers for that. Read on the routed database of the release run at commit a200d1d (a session of
# its own), 220 of 225 such nets were split and the worst setup slack went from -317.6 to -285.8 ps
# before any repair, with the driver's side still timed on the whole wire.
set slow_wire_cell BUFx6f_ASAP7_75t_SL
proc split_slow_wires {} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set report [sta::redirect_string_end]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((VIOLATED|MET)\)} $report match limit]} {
    error "ECO: no slew limit in the slew report:\n$report"
  }
  set threshold [expr {0.75 * $limit}]
  set_max_transition $threshold [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set nets {}
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    # A port in the list stands on a net that a port drives or loads; the repair keeps those.
    set pin [get_pins -quiet $pin]
    if {[llength $pin]} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  set ::slow_wire_goal {}
  set cell [lindex [get_lib_cells */$::slow_wire_cell] 0]
  set dbu [$::block getDbUnitsPerMicron]
  set splits 0
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]]} {
      continue
    }
    set driver {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      continue
    }
    set far {}
    set x 0
    set y 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $threshold} {
        lappend far $pin
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        incr x $px
        incr y $py
      }
    }
    if {![llength $far]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set bx [expr {($dx + $x / [llength $far]) / 2}]
    set by [expr {($dy + $y / [llength $far]) / 2}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net $net -load_pins $far \
      -buffer_name slow_wire$splits -net_name slow_wire_net$splits]]
    $buffer setLocation $bx $by
    dict set ::slow_wire_goal [$buffer getName] [list $bx $by]
    puts [format "ECO: net %s split halfway, %d far loads on %s at (%.1f, %.1f) um" $name [llength $far] \
      [$buffer getName] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
    incr splits
  }
  puts "ECO: $splits of [dict size $nets] nets with loads over $threshold (the slew report's unit) split halfway"
}

rename repair_design repair_design_stock
proc repair_design {args} {
  split_clock_leaves
  repair_design_stock {*}$args
}

rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  move_hold_buffers
  detailed_placement_stock -max_displacement {2000 300} {*}$args
  report_moves
  if {[info exists ::slow_wire_goal]} {
    report_moves slow_wire_goal "slow wire buffers" "halfway point"
  }
}

source flow/scripts/eco.tcl
