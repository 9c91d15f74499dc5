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
  return [expr {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]] ||
                [string match macro_clock* [$inst getName]] || [string match gate_clock* [$inst getName]]}]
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
set rehung 0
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
      lassign [[[net_driver $leaf] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr rehung
  }
}
puts "Flops moved from branch nets to leaf nets: $rehung"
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

estimate_parasitics -placement
report_clock_skew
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
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(STAGE_OUTPUT)
