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
if {$renamed} {
  puts "Scan netlist: $renamed nets renamed so that each port's net has its name"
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

# Chains as the stitch left them. From a net, the scan loads are the SI pins, scan_out ports
# and block scan inputs that it reaches through buffers and inverters, each with its inversion.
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
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*} [[$iterm getMTerm] getName]]} {
      lappend loads [list block $inst $inverted]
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

set chain_file [open $out_dir/chains.txt w]
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set inverted 0
  while 1 {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1 || $length > 1000000} {
      set status "broken [llength $loads]"
      break
    }
    lassign [lindex $loads 0] kind target inverted
    if {$kind eq "scan_out"} {
      set status "scan_out $target"
      break
    }
    if {$kind eq "block"} {
      set status "block [$target getName]"
      break
    }
    incr length
    set inverted [expr {!$inverted}]
    set net [[$target findITerm QN] getNet]
  }

  # One line a chain: scan_in index, flops, inversion, and where the path ends
  puts $chain_file "$chain $length $inverted $status"
  incr chain
}
close $chain_file
puts "Scan chains: $chain written to $out_dir/chains.txt"
