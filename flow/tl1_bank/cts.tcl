# Bank clock tree from the clk pin, with the macros' clock pins tapped early
source flow/scripts/open.tcl
source flow/scripts/fences.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and M5.
set_wire_rc -clock -layer M5

# Macro clock pins stay off the register tree while it is built
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend macro_clock_pins $pin
  }
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none

# The tree is legalized once as built, and then stays where it is while the cells added or sized
# below move.
join_fences
detailed_placement
set built_tree {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
    lappend built_tree $inst
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrivals, slow corner
report_worst_slack -max
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc is_tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf* $name] || [string match delaybuf* $name] || [string match leaf_pad* $name] ||
                [string match macro_clock* $name] || [string match gate_clock* $name]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Flops below a clock pin, through the tree buffers of the net that pin drives
proc flops_below {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    } elseif {[is_tree_buffer $inst]} {
      lappend flops {*}[flops_below [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

# Nets of the free-running clock, from the clk port through tree buffers only, with the arrival
# at each net's driver. A pin hung below a clock gate would stop with that gate.
proc free_running_nets {net arrival} {
  set nets [list [list $net $arrival]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_tree_buffer $inst]} {
      set output [$inst findITerm Y]
      lappend nets {*}[free_running_nets [$output getNet] [pin_arrival "[$inst getName]/Y"]]
    }
  }
  return $nets
}

# A tree buffer left without loads goes, and the buffers above it that then drive nothing
proc remove_idle_buffers {net} {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Hangs a clock pin on the free-running tree so that it arrives at the target. The pin gets a
# buffer beside it, fed from the latest free-running net that leaves room for that buffer, and
# more buffers go in front of it until the pin arrives within 8 ps below the target.
set micron [$block getDbUnitsPerMicron]
set hook_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
proc hook_clock_pin {pin target prefix} {
  global block micron hook_buffer delay_buffer clock_net
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set old_net [$pin getNet]
  set sources {}
  foreach entry [free_running_nets $clock_net 0.0] {
    lassign $entry net arrival
    if {$arrival + 20 <= $target && $net ne $old_net} {
      lappend sources $entry
    }
  }
  set sources [lsort -real -decreasing -index 1 $sources]

  # Beside the pin, on the side that faces away from the cell or macro
  set pin_box [$pin getBBox]
  set inst_box [[$pin getInst] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[[[$pin getInst] getMaster] isBlock]} {
    if {$x < ([$inst_box xMin] + [$inst_box xMax]) / 2} {
      set x [expr {[$inst_box xMin] - 2 * $micron}]
    } else {
      set x [expr {[$inst_box xMax] + 2 * $micron}]
    }
  }

  set count 0
  set buffer [odb::dbInst_create $block $hook_buffer "${prefix}_$count"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${prefix}_net_$count"]
  $net setSigType CLOCK
  $pin disconnect
  if {$old_net ne "NULL"} {
    remove_idle_buffers $old_net
  }
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # The latest source whose wire and buffer still arrive by the target
  foreach entry $sources {
    set source [lindex $entry 0]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    set arrival [pin_arrival $pin_name]
    if {$arrival <= $target + 8} {
      break
    }
  }

  # Delay buffers in front of it up to the target
  set first $buffer
  while {$arrival < $target - 8 && $count < 12} {
    incr count
    set buffer [odb::dbInst_create $block $delay_buffer "${prefix}_$count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${prefix}_net_$count"]
    $net setSigType CLOCK
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    set first $buffer
    estimate_parasitics -placement
    set arrival [pin_arrival $pin_name]
  }
  puts [format "%s: %.1f ps against %.1f ps, from %s with %d buffers" $pin_name $arrival $target \
    [$source getName] [expr {$count + 1}]]
}

# The tree builder hangs a few flops on a branch net beside the tree buffers below it, and those
# arrive a level or more early, or late behind a long wire. After routing, fill buffer line
# registers stood at 206 ps against a mean of 293 ps, with 133 ps of clock slew. Each such flop
# moves to the nearest leaf net below that branch.
proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_tree_buffer $inst]} {
      lappend loads $inst
    }
  }
  return $loads
}

proc leaf_nets_below {net} {
  set buffers [tree_loads $net]
  if {![llength $buffers]} {
    return [list $net]
  }
  set leaves {}
  foreach buffer $buffers {
    lappend leaves {*}[leaf_nets_below [[$buffer findITerm Y] getNet]]
  }
  return $leaves
}

set branch_nets {}
foreach inst [$block getInsts] {
  if {[is_tree_buffer $inst]} {
    lappend branch_nets [[$inst findITerm Y] getNet]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend branch_nets [[$inst findITerm GCLK] getNet]
  }
}
# A flop far from every leaf would hang at the end of a long leaf wire instead (line_low[218],
# 73 um from the nearest flop of its gate, had 108 ps of clock slew at TT). It gets a buffer of its
# own beside it, fed from the input of the nearest leaf buffer, so that the long wire is on that
# buffer's input and the flop arrives with the leaf.
set leaf_reach [expr {20 * $micron}]
set rehung 0
set own_buffers 0
foreach net $branch_nets {
  if {![llength [tree_loads $net]]} {
    continue
  }
  set leaves [leaf_nets_below $net]
  foreach iterm [$net getITerms] {
    set flop [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_flop $flop]} {
      continue
    }
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      foreach pin [$leaf getITerms] {
        lassign [[$pin getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    $iterm disconnect
    if {$best_distance <= $leaf_reach} {
      $iterm connect $best
      incr rehung
      continue
    }
    set leaf_input [[[[net_driver $best] getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $hook_buffer clkbuf_flop_$own_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_flop_$own_buffers]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $leaf_input
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    incr own_buffers
  }
}
puts "Flops moved from branch nets to leaf nets: $rehung, given a buffer of their own: $own_buffers"
estimate_parasitics -placement

# Clock gates whose flops arrive late move up the tree, and those whose flops arrive early move
# down it behind delay buffers, so that their flops fall near the median. The fill buffer's
# line registers take fill_data straight from the ports, so an early gate there costs port skew
# and hold buffers on every fill bit.
set flop_arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flop_arrivals [pin_arrival "[$inst getName]/CLK"]
  }
}
set flop_median [median $flop_arrivals]
puts [format "Flop clock arrival before gate moves: median %.1f ps, from %.1f to %.1f ps" \
  $flop_median [lindex [lsort -real $flop_arrivals] 0] [lindex [lsort -real $flop_arrivals] end]]
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set arrivals {}
  foreach flop [flops_below [[$inst findITerm GCLK] getNet]] {
    lappend arrivals [pin_arrival "[$flop getName]/CLK"]
  }
  if {![llength $arrivals]} {
    continue
  }
  set late [expr {[mean $arrivals] - $flop_median}]
  if {abs($late) > 20} {
    set clock_pin [$inst findITerm CLK]
    set target [expr {[pin_arrival "[$inst getName]/CLK"] - $late}]
    hook_clock_pin $clock_pin $target gate_clock_$gate_count
    incr gate_count
  }
}

# Early leaves
# A leaf whose flops arrive well ahead of the median gets delay buffers in front of its leaf
# buffer. After routing, a fill buffer leaf stood 48 ps ahead of the port registers' mean, past
# the port skew limit of 45.45 ps, with only 23 ps showing at this stage.
set flop_arrivals {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flop_arrivals [pin_arrival "[$inst getName]/CLK"]
  }
}
set flop_median [median $flop_arrivals]
set padded_leaves 0
set pad_buffers 0
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst] || [string match macro_clock* [$inst getName]]} {
    continue
  }
  set leaf [[$inst findITerm Y] getNet]
  if {[llength [tree_loads $leaf]]} {
    continue
  }
  set arrivals {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
      lappend arrivals [pin_arrival "[[$iterm getInst] getName]/CLK"]
    }
  }
  if {![llength $arrivals] || [mean $arrivals] >= $flop_median - $::env(LEAF_PAD_THRESHOLD_PS)} {
    continue
  }
  lassign [$inst getLocation] x y
  set first $inst
  set count 0
  while {[mean $arrivals] < $flop_median - 8 && $count < 6} {
    set buffer [odb::dbInst_create $block $delay_buffer leaf_pad_$pad_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block leaf_pad_net_$pad_buffers]
    $net setSigType CLOCK
    set upstream [[$first findITerm A] getNet]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $upstream
    set first $buffer
    incr count
    incr pad_buffers
    estimate_parasitics -placement
    set arrivals {}
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
        lappend arrivals [pin_arrival "[[$iterm getInst] getName]/CLK"]
      }
    }
  }
  incr padded_leaves
}
puts "Early leaves padded: $padded_leaves, with $pad_buffers delay buffers"

# Macros arrive MACRO_CLOCK_ADVANCE_PS ahead of the median flop
set flop_arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flop_arrivals [pin_arrival "[$inst getName]/CLK"]
  }
}
set flop_median [median $flop_arrivals]
set macro_target [expr {$flop_median - $::env(MACRO_CLOCK_ADVANCE_PS)}]
puts [format "Flop clock arrival: median %.1f ps, from %.1f to %.1f ps over %d pins, macro target %.1f ps" \
  $flop_median [lindex [lsort -real $flop_arrivals] 0] [lindex [lsort -real $flop_arrivals] end] \
  [llength $flop_arrivals] $macro_target]
set macro_count 0
foreach pin $macro_clock_pins {
  hook_clock_pin $pin $macro_target macro_clock_$macro_count
  incr macro_count
}
global_connect

# The port buffers of the request and fill inputs drive 20 to 45 fF of wire across the PRQ and
# both data channels. buffer_ports gave them BUFx2 and BUFx3, which left slews of 155 ps and a
# missed setup at the PRQ clock gates after routing, so they are sized up here.
set port_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set resized_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(breq_|fill_)} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUFx[23]_} [[$inst getMaster] getName]]} {
      $inst swapMaster $port_buffer
      incr resized_ports
    }
  }
}
puts "Request and fill port buffers sized up: $resized_ports"

# Long nets get repeaters. The request broadcast from breq_valid ran 108 um from its port buffer
# across the PRQ to the entry clock gates in one wire, and a PRQ read select spread over 53 um,
# each taking 180 ps after routing, where the placement estimate had shown them well inside.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
estimate_parasitics -placement
repair_design -max_wire_length $::env(REPEATER_LENGTH_UM)

# A repeater of a fenced channel net, or one over a macro, would be pulled back into its fence
# and leave the long wire after it, so those go again.
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set dropped {}
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  set drop [expr {[$inst getGroup] ne "NULL"}]
  lassign [$inst getLocation] x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set drop 1
    }
  }
  set cell [get_cells -quiet [$inst getName]]
  if {$drop && $cell ne ""} {
    lappend dropped $cell
  } else {
    incr kept
  }
}
if {[llength $dropped]} {
  remove_buffers {*}$dropped
}
puts "Repeaters kept: $kept, removed from fenced or covered nets: [llength $dropped]"

estimate_parasitics -placement
report_clock_skew

foreach inst $built_tree {
  $inst setPlacementStatus LOCKED
}
join_fences
detailed_placement

# Timing repair against the constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -setup -from [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Hold repair alone may use the HB delay cells
unset_dont_use $::env(HOLD_REPAIR_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS)
set_dont_use $::env(HOLD_REPAIR_CELLS)
join_fences
detailed_placement
foreach inst $built_tree {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(STAGE_OUTPUT)
