# Netlist, black-box stubs and scan chain list of a placed database for the scan shift simulation
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)
file mkdir $out_dir

# write_verilog names a port's connection by its net, so a net that joins a port under another
# name would hide a miswired port. Each port's net takes the port's name first, in this session only.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set namesake [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $namesake eq $net} {
    continue
  }
  if {[llength [$net getBTerms]] > 1} {
    error "net [$net getName] joins [llength [$net getBTerms]] ports"
  }
  $net rename "scan_sim_renamed_$renamed"
  incr renamed
  if {$namesake ne "NULL"} {
    $namesake rename "scan_sim_renamed_$renamed"
    incr renamed
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
    $net rename [$bterm getName]
  }
}
# Verilog keeps nets and instances in one name space, so a net named like a cell is renamed too.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "scan_sim_renamed_$renamed"
    incr renamed
  }
}
if {$renamed} {
  puts "Scan netlist: $renamed nets renamed so that each port's net has its name and no net a cell's"
}

# Netlist without supplies or the cells that have only supply pins, such as well taps
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/netlist.v

# Macros and hardened blocks are empty modules, since their outputs play no part in shift
proc port_list {master} {
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
      dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [string tolower [$mterm getIoType]]
  }
  set ports {}
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend ports "  [dict get $directions $name] ${range}$name"
  }
  return $ports
}

set stub_file [open $out_dir/black_boxes.v w]
puts $stub_file "// Written by scripts/scan_sim.tcl from [file tail $::env(SCAN_DB)]"
set stubbed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $stubbed} {
    continue
  }
  lappend stubbed [$master getName]
  puts $stub_file "module [$master getName] ("
  puts $stub_file [join [port_list $master] ",\n"]
  puts $stub_file ");\nendmodule\n"
}
close $stub_file

# Chains as the stitch left them. From a net, the scan loads are the SI pins, latch D pins,
# scan_out ports and block scan inputs that it reaches through buffers and inverters, each with
# its inversion.
proc scan_loads {net inverted} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend loads [list scan_out $index $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst $inverted]
    } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
      lappend loads [list latch $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend loads [list block [list $inst $index] $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set through [expr {[string match INV* $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[scan_loads [$output getNet] $through]
        }
      }
    }
  }
  return $loads
}

# With SCAN_QUADRANTS set, every flop and latch is listed with the quadrant of the clock tap that
# it hangs on, and every change of quadrant along a chain is listed.
set quadrants [expr {[info exists ::env(SCAN_QUADRANTS)] && $::env(SCAN_QUADRANTS)}]
# The top's tree hangs every cell on the root clock net, a flop or a clock gate, on the tap of the
# quadrant that holds the cell's centre, a centre on a centre line counting as east or north.
# A flop behind a clock gate follows the outermost gate on its clock path. Once the tree is built,
# the tap on the clock path (htree_tap_<quadrant>) names the quadrant, since legalization after
# the tree can move a gate across a centre line.
proc quadrant {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set north [expr {[$box yMin] + [$box yMax] >= [$die yMin] + [$die yMax]}]
  set east [expr {[$box xMin] + [$box xMax] >= [$die xMin] + [$die xMax]}]
  return "[expr {$north ? {n} : {s}}][expr {$east ? {e} : {w}}]"
}
proc clock_quadrant {inst} {
  set cell $inst
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 100 && [$iterm getNet] ne "NULL"} {incr depth} {
    set driver {}
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    if {[regexp {^htree_tap_(\w\w)$} [$driver getName] -> corner]} {
      return $corner
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set cell $driver
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set iterm $input
        }
      }
    } else {
      break
    }
  }
  return [quadrant $cell]
}

# One chain segment, from a net to a scan_out port, a block's scan input or a break:
# flops, latches, inversion, end, and the quadrant changes as "from to latch" triples
proc trace {net label} {
  global quadrants crossing_file
  set length 0
  set latches 0
  set inverted 0
  set previous {}
  set latch {}
  while 1 {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1 || $length > 1000000} {
      return [list $length $latches $inverted "broken [llength $loads]"]
    }
    lassign [lindex $loads 0] kind target inverted
    switch $kind {
      scan_out {
        return [list $length $latches $inverted "scan_out $target"]
      }
      block {
        lassign $target inst index
        return [list $length $latches $inverted "block [$inst getName] $index"]
      }
      latch {
        incr latches
        set latch $target
        set net [[$target findITerm Q] getNet]
      }
      flop {
        if {$quadrants && $previous ne {} && [clock_quadrant $previous] ne [clock_quadrant $target]} {
          set through [expr {$latch eq {} ? "none" : [$latch getName]}]
          puts $crossing_file "$label [clock_quadrant $previous] [clock_quadrant $target] $through"
        }
        incr length
        set inverted [expr {!$inverted}]
        set previous $target
        set latch {}
        set net [[$target findITerm QN] getNet]
      }
    }
  }
}

# One line a segment: where it starts, flops, latches, inversion, and where it ends
set chain_file [open $out_dir/chains.txt w]
set crossing_file [open $out_dir/crossings.txt w]
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  puts $chain_file "scan_in $chain [join [trace [$scan_in getNet] "scan_in $chain"]]"
  incr chain
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      set label "block_out [$inst getName] $index"
      puts $chain_file "$label [join [trace [$iterm getNet] $label]]"
    }
  }
}
close $chain_file
close $crossing_file

# Scan cells of this level, and the clock sinks with their quadrants
set flops 0
set lockups 0
set sink_file [open $out_dir/sinks.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[regexp {^(DLL|DHL)} $master]} {
    incr lockups
  } else {
    continue
  }
  if {$quadrants} {
    puts $sink_file "[$inst getName] [clock_quadrant $inst]"
  }
}
close $sink_file
set count_file [open $out_dir/counts.txt w]
puts $count_file "flops $flops"
puts $count_file "latches $lockups"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $count_file "instance [$inst getName] [[$inst getMaster] getName]"
  }
}
close $count_file
puts "Scan chains: $chain, $flops scan flops, $lockups latches, written to $out_dir"
