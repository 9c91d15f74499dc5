# Lockup latches of the top's scan chains, wherever a chain changes clock quadrant

# The top's tree hangs every cell on the root clock net, a flop or a clock gate, on the tap of the
# quadrant that holds the cell's centre. A flop behind a clock gate follows its gate, so its clock
# quadrant is that of the outermost gate on its clock path. A centre on a centre line counts as
# east or north. Once the tree is built, the tap on the clock path names the quadrant.
proc scan_quadrant {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set north [expr {[$box yMin] + [$box yMax] >= [$die yMin] + [$die yMax]}]
  set east [expr {[$box xMin] + [$box xMax] >= [$die xMin] + [$die xMax]}]
  return "[expr {$north ? {n} : {s}}][expr {$east ? {e} : {w}}]"
}

proc clock_quadrant {inst} {
  set cell $inst
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver {}
    foreach candidate [$net getITerms] {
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
  return [scan_quadrant $cell]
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

# Beside the flop, on the sides away from the centre lines, so that an ungated latch keeps the
# flop's quadrant through legalization
proc place_beside {latch flop} {
  set die [[ord::get_db_block] getDieArea]
  set row_height [[$flop getMaster] getHeight]
  lassign [$flop getLocation] x y
  if {[scan_quadrant $flop] in {nw sw}} {
    set x [expr {$x - [[$latch getMaster] getWidth]}]
  } else {
    set x [expr {$x + [[$flop getMaster] getWidth]}]
  }
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  if {[scan_quadrant $flop] in {nw ne} && $y < $centre_y + $row_height} {
    set y [expr {$y + $row_height}]
  } elseif {[scan_quadrant $flop] in {sw se} && $y + $row_height > $centre_y - $row_height} {
    set y [expr {$y - $row_height}]
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
}

# Walks every chain from scan_in[i] and brings the latches in line with the current placement.
# A latch that is transparent while the clock is low holds the bit for the half cycle that the
# other quadrant's tap may be late. It takes the clock net of the flop before it and sits beside
# that flop, so it shares the flop's clock quadrant. A latch between two flops of one clock
# quadrant is taken out again. Cells that
# legalization moves across a centre line can change quadrant, so this runs again wherever
# the tree is about to read the quadrants.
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

      set crossing [expr {$flop ne {} && [clock_quadrant $flop] ne [clock_quadrant $inst]}]
      if {$crossing && $latch eq {}} {
        set name scan_lockup_$next_index
        incr next_index
        set latch [odb::dbInst_create $block $lockup_master $name]
        set latch_output [odb::dbNet_create $block ${name}_q]
        [$latch findITerm D] connect [$load getNet]
        [$latch findITerm Q] connect $latch_output
        $load disconnect
        $load connect $latch_output
        puts "Scan chain $chain: $name from [clock_quadrant $flop] to [clock_quadrant $inst] after [$flop getName]"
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
        if {[$latch getPlacementStatus] eq "NONE" || [clock_quadrant $latch] ne [clock_quadrant $flop]} {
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
