# Top clock tree: trunk from the corner, H over the spine, local trees under four taps
source flow/scripts/open.tcl
source flow/scripts/fences.tcl

# The tree is built and measured in the functional mode. With the test controls left free, the
# test_clk input's data arrival would pass the multiplexer and mask the clock arrivals.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Clock wires are estimated on M6, where the trunk and the H run and the local trees' upper levels go.
set_wire_rc -clock -layer M6

set micron [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Die centre and quadrants
set die [$block getDieArea]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
proc quadrant {x y} {
  global die_centre_x die_centre_y
  return "[expr {$y >= $die_centre_y ? "n" : "s"}][expr {$x >= $die_centre_x ? "e" : "w"}]"
}
proc inst_quadrant {inst} {
  set box [$inst getBBox]
  return [quadrant [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set quadrants {nw ne sw se}

# Banks by quadrant
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tl1_bank"} {
    set bank([inst_quadrant $inst]) $inst
  }
}
foreach corner $quadrants {
  if {![info exists bank($corner)]} {
    error "No tl1_bank instance in the $corner quadrant"
  }
}

# Spine centre lines, the columns' clock pins and the middle of the west ring
set arm_x [expr {([[$bank(nw) getBBox] xMax] + [[$bank(ne) getBBox] xMin]) / 2.0}]
set arm_y [expr {([[$bank(sw) getBBox] yMax] + [[$bank(nw) getBBox] yMin]) / 2.0}]
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
foreach corner $quadrants {
  set bank_pin($corner) [$bank($corner) findITerm clk]
  set bank_pin_xy($corner) [pin_centre $bank_pin($corner)]
}
set column_x(w) [expr {([lindex $bank_pin_xy(nw) 0] + [lindex $bank_pin_xy(sw) 0]) / 2.0}]
set column_x(e) [expr {([lindex $bank_pin_xy(ne) 0] + [lindex $bank_pin_xy(se) 0]) / 2.0}]
set core [$block getCoreArea]
set ring_x [expr {([$core xMin] + [[$bank(sw) getBBox] xMin]) / 2.0}]
puts [format "Spine centre (%.3f, %.3f) um, columns at %.3f and %.3f um, west ring at %.3f um" \
  [um $arm_x] [um $arm_y] [um $column_x(w)] [um $column_x(e)] [um $ring_x]]

# Clock multiplexer: the cell that core_clk drives, and the net that it drives
set clock_port [$block findBTerm core_clk]
set port_loads [[$clock_port getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "core_clk drives [llength $port_loads] pins; the clock multiplexer should be its only load"
}
set clock_mux [[lindex $port_loads 0] getInst]
foreach iterm [$clock_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_output $iterm
  }
}
set root_net [$mux_output getNet]
puts "Clock multiplexer [$clock_mux getName] drives [$root_net getName]"

# Sinks leave the root net: bank pins, macro pins, and flops and clock gates by quadrant
set macro_clock_pins {}
foreach corner $quadrants {
  set sinks($corner) {}
}
foreach iterm [$root_net getITerms] {
  if {$iterm eq $mux_output} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] ne "tl1_bank"} {
      lappend macro_clock_pins $iterm
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
    lappend sinks([inst_quadrant $inst]) $iterm
  } else {
    error "Unexpected cell [$inst getName] ([$master getName]) on the clock net [$root_net getName]"
  }
  $iterm disconnect
}
foreach corner $quadrants {
  puts "Quadrant $corner: [llength $sinks($corner)] flops and clock gates"
}

# Rows where a trunk buffer can stand
set trunk_buffer_width [[[ord::get_db] findMaster $::env(HTREE_TRUNK_BUFFER)] getWidth]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc on_row {x y} {
  global row_boxes trunk_buffer_width
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 - $trunk_buffer_width && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Tree buffers and nets
proc tree_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "No cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$iterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
  return $net
}

# Clock multiplexer at the corner pin
lassign [pin_centre [$clock_port getBPins]] pin_x pin_y
$clock_mux setLocation [expr {round($pin_x)}] [$core yMin]
$clock_mux setPlacementStatus PLACED
$root_net setSigType CLOCK

# Trunk up the west ring and along the west arm to the spine centre. The first buffer stands
# beside the multiplexer and the others at equal steps along the path. A step that falls on a
# macro or its halo, where there are no rows, moves back along the path to the nearest row.
set trunk_path [list [list $ring_x [$core yMin]] [list $ring_x $arm_y] [list $arm_x $arm_y]]
proc path_point {path distance} {
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $i == [llength $path] - 1} {
      set fraction [expr {$length > 0 ? min(1.0, $distance / $length) : 0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $length}]
  }
}
set trunk_length [expr {abs($arm_y - [$core yMin]) + abs($arm_x - $ring_x)}]
set trunk_steps [expr {int(ceil($trunk_length / [dbu $::env(HTREE_TRUNK_STEP_UM)]))}]
set net [tree_buffer htree_trunk_0 $::env(HTREE_TRUNK_BUFFER) [lindex $trunk_path 0 0] [lindex $trunk_path 0 1] $root_net]
for {set step 1} {$step < $trunk_steps} {incr step} {
  set distance [expr {$step * $trunk_length / $trunk_steps}]
  lassign [path_point $trunk_path $distance] x y
  while {![on_row $x $y]} {
    set distance [expr {$distance - $micron}]
    lassign [path_point $trunk_path $distance] x y
  }
  set net [tree_buffer htree_trunk_$step $::env(HTREE_TRUNK_BUFFER) $x $y $net]
  puts [format "Trunk buffer %d at (%.3f, %.3f) um" $step [um $x] [um $y]]
}

# H: the centre buffer ends the trunk and drives both columns along the arm. Each column buffer
# drives two bank branches, which run over the banks to their clock pins, and the two taps of its
# quadrants. Leaf buffers stand 2 um off the arm's centre line, on their side.
# This OpenROAD has no layer range for single nets. The trunk and the H are clock nets above the
# leaves, which the router takes on the platform's clock range of M4 to M7 (MIN_CLK_ROUTING_LAYER).
# Only the banks' abstracts, which block M1 to M5, keep the bank branches on M6 and M7. Raising
# that range to M6 would take the pad chains and the local trees' inner nets up as well.
set centre_net [tree_buffer htree_centre $::env(HTREE_BUFFER) $arm_x $arm_y $net]
foreach side {w e} {
  set column_net($side) [tree_buffer htree_column_$side $::env(HTREE_BUFFER) $column_x($side) $arm_y $centre_net]
}
set tap_offset [dbu 4]
foreach corner $quadrants {
  set side [string index $corner 1]
  set toward_spine [expr {$side eq "w" ? 1 : -1}]
  set y [expr {$arm_y + ([string index $corner 0] eq "n" ? 1 : -1) * [dbu 2]}]
  set bank_net [tree_buffer htree_bank_$corner $::env(HTREE_LEAF_BUFFER) $column_x($side) $y $column_net($side)]
  $bank_pin($corner) connect $bank_net
  set tap_net($corner) [tree_buffer htree_tap_$corner $::env(HTREE_LEAF_BUFFER) \
    [expr {$column_x($side) + $toward_spine * $tap_offset}] $y $column_net($side)]
  foreach iterm $sinks($corner) {
    $iterm connect $tap_net($corner)
  }
}

# Channel taps. A quadrant's flops and clock gates lie in the channels around its bank: the
# horizontal arm beside the tap, the vertical arm, the outer ring above or below the bank, and the
# west or east ring. The tree builder roots a net's tree at the middle of its sinks, which for a
# whole quadrant lies over the bank, where there are no rows, and legalization then moved its
# first buffers up to 80 um away: the fill router's clock gates in the north ring were clocked
# through the west ring and read 706 ps of insertion against 595 ps. So the sinks in the outer
# ring and in the west or east ring hang on a tap of their own at their middle, fed from the
# column buffer beside the quadrant's tap by buffers at HTREE_TRUNK_STEP_UM steps along the
# channels, and the tree builder builds one tree in each of those rings. The vertical arm stays
# on the quadrant's tap: with a tap of its own there, the response buffers' flops came 110 ps
# later.
set east_ring_x [expr {([$core xMax] + [[$bank(se) getBBox] xMax]) / 2.0}]
proc channel_of {corner x y} {
  global bank
  set box [$bank($corner) getBBox]
  set north [expr {[string index $corner 0] eq "n"}]
  set west [expr {[string index $corner 1] eq "w"}]
  if {($north && $y >= [$box yMax]) || (!$north && $y <= [$box yMin])} {
    return outer
  }
  if {($west && $x <= [$box xMin]) || (!$west && $x >= [$box xMax])} {
    return side
  }
  if {($west && $x >= [$box xMax]) || (!$west && $x <= [$box xMin])} {
    return vertical
  }
  return arm
}
proc path_length {path} {
  set length 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}
set channel_tap_nets {}
foreach corner $quadrants {
  set local_roots($corner) [list $tap_net($corner)]
  set tap_inst [[$tap_net($corner) getFirstOutput] getInst]
  lassign [$tap_inst getLocation] tap_x tap_y
  set side_x [expr {[string index $corner 1] eq "w" ? $ring_x : $east_ring_x}]
  foreach channel {vertical outer side} {
    set members($channel) {}
  }
  foreach iterm [$tap_net($corner) getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set channel [channel_of $corner $x $y]
    if {$channel in {outer side}} {
      lappend members($channel) $iterm
    }
  }
  foreach channel {vertical outer side} {
    set count [llength $members($channel)]
    if {$count == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members($channel) {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mid_x [expr {$sum_x / $count}]
    set mid_y [expr {$sum_y / $count}]
    # Along the horizontal arm, then up or down the vertical arm or the side ring, then along
    # the outer ring; of the two ways to the outer ring, the shorter
    switch $channel {
      vertical {
        set path [list [list $tap_x $tap_y] [list $arm_x $tap_y] [list $arm_x $mid_y]]
      }
      side {
        set path [list [list $tap_x $tap_y] [list $side_x $tap_y] [list $side_x $mid_y]]
      }
      outer {
        set path [list [list $tap_x $tap_y] [list $arm_x $tap_y] [list $arm_x $mid_y] [list $mid_x $mid_y]]
        set other [list [list $tap_x $tap_y] [list $side_x $tap_y] [list $side_x $mid_y] [list $mid_x $mid_y]]
        if {[path_length $other] < [path_length $path]} {
          set path $other
        }
      }
    }
    set length [path_length $path]
    set steps [expr {max(1, int(ceil($length / [dbu $::env(HTREE_TRUNK_STEP_UM)])))}]
    # The chain starts beside the tap from the tap's own input, so that it is no sink of the
    # tap net's tree: hung on the tap, it came out of two levels of that tree, 120 ps late.
    set net [tree_buffer htree_channel_${corner}_${channel}_0 $::env(HTREE_LEAF_BUFFER) $tap_x $tap_y \
      $column_net([string index $corner 1])]
    for {set step 1} {$step <= $steps} {incr step} {
      set distance [expr {$step * $length / $steps}]
      lassign [path_point $path $distance] x y
      while {![on_row $x $y] && $distance > 0} {
        set distance [expr {$distance - $micron}]
        lassign [path_point $path $distance] x y
      }
      set net [tree_buffer htree_channel_${corner}_${channel}_$step $::env(HTREE_LEAF_BUFFER) $x $y $net]
    }
    foreach iterm $members($channel) {
      $iterm disconnect
      $iterm connect $net
    }
    lappend local_roots($corner) $net
    lappend channel_tap_nets $net
    puts [format "Channel tap %s %s: %d sinks around (%.1f, %.1f) um, %d buffers over %.1f um" \
      $corner $channel $count [um $mid_x] [um $mid_y] $steps [um $length]]
  }
}

# The tree's own cells are legalized once and then stay where they are.
join_fences
detailed_placement
set tree_cells [list $clock_mux]
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    lappend tree_cells $inst
  }
}
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}

# Slow-corner arrivals
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [pin_arrival $name]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Local trees under the taps, and under each clock gate
set clock_nets {}
set gated_nets {}
foreach corner $quadrants {
  foreach local_root $local_roots($corner) {
    lappend clock_nets [$local_root getName]
    foreach iterm [$local_root getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
}
# A gated net smaller than one sink cluster gets a single buffer beside its clock gate. The tree
# builder would give each of the reorder buffer's 11-flop entries an H of its own. Placement
# spreads some entries along the arm, though, and a single buffer there drove 120 um of leaf net
# at a slew of 700 ps once routed. A net whose loads span more than two clusters goes to the tree
# builder. At one cluster's span that took 105 of 133 nets, and the tree stage read 680 ps of
# insertion and -181 ps of setup, against 623 ps and -92 ps at two (35 nets).
set single_buffers 0
set spread_nets 0
set cluster_span [expr {2 * $::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron]}]
foreach net $gated_nets {
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span 0
  if {[llength $loads]} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  }
  if {$span > $cluster_span} {
    incr spread_nets
  }
  if {[llength $loads] >= $::env(CTS_CLUSTER_SIZE) || $span > $cluster_span} {
    lappend clock_nets [$net getName]
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  incr single_buffers
  lassign [[[driver_of $net] getInst] getLocation] x y
  set leaf_net [tree_buffer clkbuf_gated_$single_buffers $::env(CTS_LEAF_BUFFER) $x $y $net]
  foreach iterm $loads {
    $iterm connect $leaf_net
  }
}
puts "Gated nets with a single buffer: $single_buffers, spread over a cluster: $spread_nets"

# The pads below balance the branches, so the tree builder adds no dummy loads. Its repair of
# long clock wires (over 151 um here) leaves the trunk and the H alone, whose steps are shorter.
puts "Local trees: [llength $clock_nets] nets"
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -dont_use_dummy_load -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tap above a flop, the root of its branch (the clock pin of the clock gate above it, or the
# pin by which a free-running branch leaves the tap net) and the pin by which it leaves the tap net
# A free-running flop's branch root is the input of the buffer that drives its clock pin (or the
# clock pin itself, on a tap net). With the pin by which the subtree leaves the tap net as the
# root, the clock gates below that pin were padded along with the free-running flops: the
# north-west ring's channel tap took seven pads, 120 ps, at its head, for the few free-running
# flops on its tree, and the fill router's gated flops came 656.7 ps from the corner pin.
proc branch_of {iterm} {
  set gate_pin ""
  set leaf_pin ""
  set flop_pin $iterm
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      error "[pin_name $iterm] hangs from no tap"
    }
    set inst [$driver getInst]
    if {[regexp {^htree_tap_(..)$} [$inst getName] -> corner] ||
        [regexp {^htree_channel_(..)_[a-z]+_0$} [$inst getName] -> corner]} {
      set free_root [expr {$leaf_pin ne "" ? $leaf_pin : $flop_pin}]
      return [list $corner [expr {$gate_pin ne "" ? $gate_pin : $free_root}] $iterm]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate_pin [$inst findITerm CLK]
      set iterm $gate_pin
    } else {
      set iterm [$inst findITerm A]
      if {$leaf_pin eq "" && $gate_pin eq ""} {
        set leaf_pin $iterm
      }
    }
  }
}

# Branches and their flops, and the subtrees of the tap nets that hold them
foreach corner $quadrants {
  set tap_flops($corner) {}
}
set branches {}
set subtrees {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    lassign [branch_of $clock_pin] corner root subtree
    lappend tap_flops($corner) [pin_name $clock_pin]
    if {![dict exists $branches $root]} {
      dict lappend subtrees $subtree $root
    }
    dict lappend branches $root [pin_name $clock_pin]
    set branch_corner($root) $corner
    set subtree_corner($subtree) $corner
  }
}
puts "Branches below the taps: [dict size $branches] in [dict size $subtrees] subtrees"

# Pad buffers ahead of a set of pins that share a net, placed beside the first pin's cell
set pad_count 0
proc pad_pins {pins count corner} {
  global pad_count
  set net [[lindex $pins 0] getNet]
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  foreach pin $pins {
    $pin disconnect
  }
  for {set i 0} {$i < $count} {incr i} {
    incr pad_count
    set net [tree_buffer htree_pad_${corner}_$pad_count $::env(HTREE_PAD_BUFFER) $x $y $net]
  }
  foreach pin $pins {
    $pin connect $net
  }
}

# Macro clock pins get branches of their own from their quadrant's tap, padded below. Hung on a
# tree net, the long wire to the west ring would delay the flops on that net as well.
foreach pin $macro_clock_pins {
  dict lappend macro_pins [$pin getInst] $pin
}
dict for {macro pins} $macro_pins {
  set corner [inst_quadrant $macro]
  foreach pin $pins {
    $pin connect $tap_net($corner)
  }
  pad_pins $pins 1 $corner
}

# Each branch is padded until its flops arrive, on average, at the bank's internal insertion
# below the tap. Pads go as high in the tree as every branch below can take them, so that
# branches share them, and the branches then take the rest one by one.
set bank_insertion $::env(BANK_CLOCK_INSERTION_PS)
proc below_tap {name corner} {
  return [expr {[pin_arrival $name] - [pin_arrival htree_tap_$corner/Y]}]
}
proc branch_insertion {root} {
  global branches branch_corner
  return [expr {[mean_arrival [dict get $branches $root]] - [pin_arrival htree_tap_$branch_corner($root)/Y]}]
}
estimate_parasitics -placement
set local_before {}
foreach corner $quadrants {
  dict set local_before $corner [expr {[mean_arrival $tap_flops($corner)] - [pin_arrival htree_tap_$corner/Y]}]
}

# Macro branches to MACRO_CLOCK_ADVANCE_PS ahead of that insertion. Their first pads also give the
# delay of a pad.
set pad_steps {}
dict for {macro pins} $macro_pins {
  set corner [inst_quadrant $macro]
  set name [pin_name [lindex $pins 0]]
  set target [expr {$bank_insertion - $::env(MACRO_CLOCK_ADVANCE_PS)}]
  set macro_pads 1
  set step 25.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set before [below_tap $name $corner]
    set shortfall [expr {($target - $before) / $step}]
    set count [expr {int($pass ? round($shortfall) : floor($shortfall))}]
    if {$count <= 0} {
      if {$pass} {
        break
      }
      continue
    }
    pad_pins $pins $count $corner
    incr macro_pads $count
    estimate_parasitics -placement
    set step [expr {max(5.0, ([below_tap $name $corner] - $before) / $count)}]
    lappend pad_steps $step
  }
  set macro_branch($macro) [list $corner $name $macro_pads]
}
set pad_delay [expr {[llength $pad_steps] ? [tcl::mathop::+ {*}$pad_steps] / [llength $pad_steps] : 25.0}]
puts [format "Pad delay %.1f ps" $pad_delay]

# Tree paths from each branch root up to the pin on its tap net
proc path_up {pin} {
  set path [list $pin]
  while {1} {
    set inst [[driver_of [$pin getNet]] getInst]
    if {[string match htree_tap_* [$inst getName]] || [regexp {^htree_channel_.*_0$} [$inst getName]]} {
      return $path
    }
    set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lappend path $pin
  }
}
dict for {root flops} $branches {
  set insertion($root) [branch_insertion $root]
  set pads($root) 0
  set shortfall [expr {$bank_insertion - $insertion($root)}]
  set path [path_up $root]
  set depth [llength $path]
  foreach node $path {
    incr depth -1
    set node_depth($node) $depth
    set node_parent($node) ""
    set node_shortfall($node) [expr {[info exists node_shortfall($node)] ? min($node_shortfall($node), $shortfall) : $shortfall}]
    set node_corner($node) $branch_corner($root)
  }
  for {set i 0} {$i < [llength $path] - 1} {incr i} {
    set node_parent([lindex $path $i]) [lindex $path [expr {$i + 1}]]
  }
}
set nodes {}
foreach node [array names node_depth] {
  lappend nodes [list $node_depth($node) $node]
}
set tree_pads 0
foreach entry [lsort -integer -index 0 $nodes] {
  set node [lindex $entry 1]
  set above 0.0
  for {set up $node_parent($node)} {$up ne ""} {set up $node_parent($up)} {
    set above [expr {$above + $node_added($up)}]
  }
  set count [expr {max(0, int(floor(($node_shortfall($node) - $above) / $pad_delay)))}]
  set node_added($node) [expr {$count * $pad_delay}]
  if {$count > 0} {
    lappend tree_padding [list $node $count]
    incr tree_pads $count
  }
}
foreach entry $tree_padding {
  lassign $entry node count
  pad_pins [list $node] $count $node_corner($node)
}
puts "Tree padding: $tree_pads pads at [llength $tree_padding] pins"

estimate_parasitics -placement
dict for {root flops} $branches {
  set now [branch_insertion $root]
  set pad_delay_of($root) $pad_delay
  set insertion($root) $now
}
# A root that lies on another branch's way up (a leaf buffer that also clocks a clock gate) takes
# no pads of its own here: they would delay that branch as well. The tree padding above gave it
# what every branch below could share.
foreach {root flops} $branches {
  set shared_root($root) 0
}
dict for {root flops} $branches {
  foreach node [lrange [path_up $root] 1 end] {
    if {[info exists shared_root($node)]} {
      set shared_root($node) 1
    }
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  set added 0
  dict for {root flops} $branches {
    if {$shared_root($root)} {
      set added_count($root) 0
      continue
    }
    set count [expr {int(round(($bank_insertion - $insertion($root)) / $pad_delay_of($root)))}]
    set added_count($root) [expr {max(0, $count)}]
    if {$count > 0} {
      pad_pins [list $root] $count $branch_corner($root)
      incr pads($root) $count
      incr added $count
    }
  }
  puts "Branch padding pass [expr {$pass + 1}]: $added pads"
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  dict for {root flops} $branches {
    set now [branch_insertion $root]
    if {$added_count($root) > 0 && $now > $insertion($root)} {
      set pad_delay_of($root) [expr {($now - $insertion($root)) / $added_count($root)}]
    }
    set insertion($root) $now
  }
}

foreach corner $quadrants {
  set corner_pads 0
  set corner_branches 0
  set lowest 1e9
  set highest -1e9
  dict for {root flops} $branches {
    if {$branch_corner($root) eq $corner} {
      incr corner_pads $pads($root)
      incr corner_branches
      set lowest [expr {min($lowest, $insertion($root))}]
      set highest [expr {max($highest, $insertion($root))}]
    }
  }
  puts [format "Tap %s: %d flops in %d branches, local tree %.1f ps before padding, branches %.1f to %.1f ps with %d pads at branch roots (bank %.1f ps)" \
    $corner [llength $tap_flops($corner)] $corner_branches [dict get $local_before $corner] $lowest $highest $corner_pads $bank_insertion]
}

dict for {macro branch} [array get macro_branch] {
  lassign $branch corner name macro_pads
  puts [format "Macro %s: %d pads, clock %.1f ps below the tap, %.1f ps ahead of the quadrant's flops" \
    [$macro getName] $macro_pads [below_tap $name $corner] \
    [expr {[mean_arrival $tap_flops($corner)] - [pin_arrival $name]}]]
}

# Taps are delayed at their input to the arrival at the bank pins, whose branches run 67 um over
# the banks and see the banks' pin load.
foreach corner $quadrants {
  set tap_input [[$block findInst htree_tap_$corner] findITerm A]
  set bank_name "[$bank($corner) getName]/clk"
  set step 25.0
  set tap_pads 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set before [pin_arrival htree_tap_$corner/Y]
    set shortfall [expr {([pin_arrival $bank_name] - $before) / $step}]
    set count [expr {int($pass ? round($shortfall) : floor($shortfall))}]
    if {$count <= 0} {
      if {$pass} {
        break
      }
      continue
    }
    pad_pins [list $tap_input] $count $corner
    incr tap_pads $count
    estimate_parasitics -placement
    set step [expr {max(5.0, ([pin_arrival htree_tap_$corner/Y] - $before) / $count)}]
  }
  puts [format "Tap %s: %d pads at its input, %.1f ps against %.1f ps at %s" \
    $corner $tap_pads [pin_arrival htree_tap_$corner/Y] [pin_arrival $bank_name] $bank_name]
}

estimate_parasitics -placement
report_clock_skew
join_fences
detailed_placement -max_displacement {2000 300}

# Timing repair against the constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -setup -from [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp

# Hold repair alone may use the HB delay cells
set cells_before [llength [$block getInsts]]
unset_dont_use $::env(HOLD_REPAIR_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS)
set_dont_use $::env(HOLD_REPAIR_CELLS)
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

# Some thousand hold buffers crowd the west ring beside the reorder buffer macros, where the rows
# are short, and the legalizer's default search of 27 um failed there on 60 cells.
join_fences
detailed_placement -max_displacement {2000 300}
check_placement -verbose
estimate_parasitics -placement

# Clock report: arrivals at the slow corner (late) and the fast corner (early), functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
set report [open $::env(STAGE_REPORTS)/clock_tree.rpt w]
proc note {line} {
  global report
  puts $line
  puts $report $line
}
proc early_arrival {name} {
  return [get_property [get_pins $name] arrival_min_rise]
}

# The bank's internal insertion as its slow view gives it
set bank_view [lsearch -inline $::env(SLOW_LIB_FILES) *tl1_bank*]
set view_text [read [open $bank_view]]
if {![regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
  $view_text -> view_min view_max]} {
  error "No clock tree path on the clk pin of $bank_view"
}
note [format "Bank view %s: clock tree path %.1f to %.1f ps, BANK_CLOCK_INSERTION_PS %.1f ps" \
  [file tail $bank_view] $view_min $view_max $bank_insertion]

set trunk [pin_arrival htree_centre/A]
note [format "Trunk, multiplexer included: %.1f ps (budget 200 ps)" $trunk]
note [format "%-22s %10s %10s %10s" point "SS late" "FF early" "H (SS)"]
set tap_arrivals {}
foreach corner $quadrants {
  foreach {label name} [list htree_tap_$corner htree_tap_$corner/Y "[$bank($corner) getName]/clk" "[$bank($corner) getName]/clk"] {
    set late [pin_arrival $name]
    lappend tap_arrivals $late
    note [format "%-22s %10.1f %10.1f %10.1f" $label $late [early_arrival $name] [expr {$late - $trunk}]]
  }
}
set spread [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]
note [format "Tap spread over the taps and bank pins: %.1f ps (target 20 ps)" $spread]
note [format "H-tree to the taps: %.1f ps at most (budget 120 ps)" [expr {[tcl::mathfunc::max {*}$tap_arrivals] - $trunk}]]

# Insertion to the top's flops, and to the banks' flops through their views
set top_late {}
set top_early {}
foreach corner $quadrants {
  foreach name $tap_flops($corner) {
    lappend top_late [pin_arrival $name]
    lappend top_early [early_arrival $name]
  }
  note [format "Quadrant %s: mean flop arrival %.1f ps, bank pin plus bank insertion %.1f ps" $corner \
    [mean_arrival $tap_flops($corner)] [expr {[pin_arrival "[$bank($corner) getName]/clk"] + $bank_insertion}]]
}
set top_min [tcl::mathfunc::min {*}$top_late]
set top_max [tcl::mathfunc::max {*}$top_late]
note [format "Top flops at SS: insertion %.1f to %.1f ps, skew %.1f ps; at FF from %.1f ps" \
  $top_min $top_max [expr {$top_max - $top_min}] [tcl::mathfunc::min {*}$top_early]]
set bank_pin_late {}
foreach corner $quadrants {
  lappend bank_pin_late [pin_arrival "[$bank($corner) getName]/clk"]
}
set bank_max [expr {[tcl::mathfunc::max {*}$bank_pin_late] + $view_max}]
note [format "Bank flops at SS through the view: latest %.1f ps; with the top flops, insertion at most %.1f ps (limit 595 ps)" \
  $bank_max [expr {max($bank_max, $top_max)}]]
note "Hold repair cells: $hold_cells"
close $report

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(STAGE_OUTPUT)
