# Lockup latches of the top's scan chains, wherever a chain changes clock quadrant

# The top's tree hangs each flop on the tap of its quadrant, taken from the cell's location against
# the die centre. A cell on a centre line counts as east or north.
proc scan_quadrant {inst} {
  set die [[ord::get_db_block] getDieArea]
  lassign [$inst getLocation] x y
  set north [expr {2 * $y >= [$die yMin] + [$die yMax]}]
  set east [expr {2 * $x >= [$die xMin] + [$die xMax]}]
  return "[expr {$north ? {n} : {s}}][expr {$east ? {e} : {w}}]"
}

# Scan inputs on a net, through buffers: SI pins of flops and D pins of lockup latches
proc scan_inputs {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_inputs [$output getNet]]
        }
      }
    }
  }
  return $loads
}

# Beside the flop, on the side away from the vertical centre line, so that it keeps the flop's quadrant
proc place_beside {latch flop} {
  set die [[ord::get_db_block] getDieArea]
  lassign [$flop getLocation] x y
  if {2 * $x < [$die xMin] + [$die xMax]} {
    set x [expr {$x - [[$latch getMaster] getWidth]}]
  } else {
    set x [expr {$x + [[$flop getMaster] getWidth]}]
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
}

# Walks every chain from scan_in[i] and brings the latches in line with the current placement.
# A latch that is transparent while the clock is low holds the bit for the half cycle that the
# other quadrant's tap may be late. It takes the clock net of the flop before it and sits in that
# flop's quadrant. A latch between two flops of one quadrant is taken out again.
proc place_scan_lockups {chain_count} {
  set block [ord::get_db_block]
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set next_index 0
  foreach inst [$block getInsts] {
    if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> index] && $index >= $next_index} {
      set next_index [expr {$index + 1}]
    }
  }
  set added 0
  set removed 0
  set moved 0
  set latches 0

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flop {}
    while 1 {
      set loads [scan_inputs $net]
      if {[llength $loads] != 1} {
        break
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      set latch {}
      if {[string match scan_lockup_* [$inst getName]]} {
        set latch $inst
        set input_net [$load getNet]
        set loads [scan_inputs [[$latch findITerm Q] getNet]]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "SI"} {
          error "scan chain $chain: lockup latch [$latch getName] drives no single flop"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
      }

      set crossing [expr {$flop ne {} && [scan_quadrant $flop] ne [scan_quadrant $inst]}]
      if {$crossing && $latch eq {}} {
        set name scan_lockup_$next_index
        incr next_index
        set latch [odb::dbInst_create $block $lockup_master $name]
        set latch_output [odb::dbNet_create $block ${name}_q]
        [$latch findITerm D] connect [$load getNet]
        [$latch findITerm Q] connect $latch_output
        $load disconnect
        $load connect $latch_output
        puts "Scan chain $chain: $name from [scan_quadrant $flop] to [scan_quadrant $inst] after [$flop getName]"
        incr added
      } elseif {!$crossing && $latch ne {}} {
        set latch_output [[$latch findITerm Q] getNet]
        $load disconnect
        $load connect $input_net
        odb::dbInst_destroy $latch
        if {[llength [$latch_output getITerms]] == 0 && [llength [$latch_output getBTerms]] == 0} {
          odb::dbNet_destroy $latch_output
        }
        set latch {}
        incr removed
      }
      if {$latch ne {}} {
        [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
        if {[$latch getPlacementStatus] eq "NONE" || [scan_quadrant $latch] ne [scan_quadrant $flop]} {
          place_beside $latch $flop
          incr moved
        }
        incr latches
      }

      set flop $inst
      set net [[$flop findITerm QN] getNet]
    }
  }
  puts "Scan lockup latches: $latches, $added added, $removed removed, $moved placed beside their flops"
  return [expr {$added + $removed + $moved}]
}
