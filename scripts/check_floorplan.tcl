# Holds a placed level and the flow's settings to the floorplan and scan targets of the plan.
# With CHECK_CI=1 it also fails on an unconstrained endpoint, an SDC name that matches nothing,
# an illegal placement or an unconnected supply.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# Targets by level
set targets {
  tl1_bank {
    utilization 54
    top_layer M5
    supply_layers {M1 M2 M3 M4 M5}
    scan_chains 8
    clock_quadrants 0
  }
  yambio_tl1 {
    utilization {}
    top_layer M7
    supply_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    scan_chains 8
    clock_quadrants 1
  }
}
set design $::env(DESIGN_NAME)
set target [dict get $targets $design]

# The database, with the functional constraints captured so that unmatched names show
sta::redirect_string_begin
if {![info exists ::env(CHECK_SDC)]} {
  set ::env(CHECK_SDC) constraints/$design/func.sdc
}
set ::env(MODE_SDC) $::env(CHECK_SDC)
source flow/scripts/open.tcl
set session_log [sta::redirect_string_end]

set micron [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_layer [dict get $target top_layer]
if {$::env(MAX_ROUTING_LAYER) eq $top_layer} {
  pass "routing layers up to $top_layer"
} else {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the plan gives $top_layer"
}
set highest_signal [lsearch $layer_order $top_layer]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $layer_order $layer] > $highest_signal && [$bterm getSigType] ni {POWER GROUND}} {
        fail "port [$bterm getName] has a pin on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni [dict get $target supply_layers]} {
          fail "supply [$net getName] has a strap on $layer"
          break
        }
      }
    }
  }
}

# Utilization: the outline is fixed at the starting figure, and placement adds at most a few points.
# Filler and decap cells of a routed database only fill the rows, so they are not counted.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set utilization [expr {100 * ($macro_area + $cell_area) / $core_area}]
set starting [dict get $target utilization]
if {$starting ne ""} {
  if {$::env(CORE_UTILIZATION) != $starting} {
    fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the plan gives $starting"
  }
  if {$utilization < $starting - 1 || $utilization > $starting + 12} {
    fail [format "utilization %.1f %% is outside %d to %d %%" $utilization [expr {$starting - 1}] [expr {$starting + 12}]]
  } else {
    pass [format "utilization %.1f %% from a start of %d %%" $utilization $starting]
  }
}

# Macros: oriented, fixed, inside the core, apart from each other, with no cell in their keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# A bank copy takes the orientation of its corner, so that its ports face the spine.
set bank_orientations {u_bank0 R0 u_bank1 MY u_bank2 MX u_bank3 R180}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[[$macro getMaster] getName] eq "tl1_bank"} {
    if {![dict exists $bank_orientations $name] || [$macro getOrient] ne [dict get $bank_orientations $name]} {
      fail "bank $name is [$macro getOrient]"
    }
  } elseif {[$macro getOrient] ni {R0 MY}} {
    fail "macro $name is [$macro getOrient], its pins need R0 or MY"
  }
  if {![$macro isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
proc keep_out_of {macro} {
  if {[[$macro getMaster] getName] eq "tl1_bank"} {
    return [expr {round($::env(BANK_HALO) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  return [expr {round($::env(MACRO_HALO) * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    set halo [keep_out_of $macro]
    if {[$box xMin] < [$keep_out xMax] + $halo && [$keep_out xMin] - $halo < [$box xMax] \
        && [$box yMin] < [$keep_out yMax] + $halo && [$keep_out yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {[llength $macros] && !$intruders} {
  pass "[llength $macros] macros fixed and oriented, inside the core, with clear keep-outs"
}

# Top regions: every unit is fenced, and no fence holds more than the plan's share of its rows
if {$design eq "yambio_tl1"} {
  source flow/yambio_tl1/region_fill.tcl
  set fills [region_fill]
  if {![llength $fills]} {
    fail "no region is defined"
  }
  foreach fill $fills {
    lassign $fill name rows cells percent
    set line [format "region %s holds %.1f of %.1f um2 of rows, %.1f %%" $name $cells $rows $percent]
    if {$percent > $::env(REGION_FILL_LIMIT)} {
      fail "$line, over $::env(REGION_FILL_LIMIT) %"
    } else {
      pass $line
    }
  }
}

# Top: die ratio, channels between the banks and to the die edge, top macros in the west ring
if {$design eq "yambio_tl1"} {
  set bank_box {}
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      fail "bank $name is missing or not placed"
      set bank_box {}
      break
    }
    set box [$inst getBBox]
    dict set bank_box $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set ratio [expr {$die_width / $die_height}]
  if {abs($ratio - $::env(DIE_ASPECT_RATIO)) > 0.001} {
    fail [format "die ratio %.4f, the plan gives %s" $ratio $::env(DIE_ASPECT_RATIO)]
  } else {
    pass [format "die %.3f x %.3f um, ratio %.4f" $die_width $die_height $ratio]
  }
  if {[llength $bank_box]} {
    lassign [dict get $bank_box u_bank0] nw_x0 nw_y0 nw_x1 nw_y1
    lassign [dict get $bank_box u_bank1] ne_x0 ne_y0 ne_x1 ne_y1
    lassign [dict get $bank_box u_bank2] sw_x0 sw_y0 sw_x1 sw_y1
    lassign [dict get $bank_box u_bank3] se_x0 se_y0 se_x1 se_y1
    set channels [list \
      "west ring" [expr {min($nw_x0, $sw_x0)}] \
      "vertical arm" [expr {min($ne_x0, $se_x0) - max($nw_x1, $sw_x1)}] \
      "east ring" [expr {$die_width - max($ne_x1, $se_x1)}] \
      "south ring" [expr {min($sw_y0, $se_y0)}] \
      "horizontal arm" [expr {min($nw_y0, $ne_y0) - max($sw_y1, $se_y1)}] \
      "north ring" [expr {$die_height - max($nw_y1, $ne_y1)}]]
    set widths {}
    set failed [llength $failures]
    foreach {channel width} $channels {
      lappend widths [format "%s %.3f" $channel $width]
      if {$width > 12.0 + 1e-6 || $width <= 0} {
        fail [format "%s is %.3f um wide, the plan allows 12 um at most" $channel $width]
      }
    }
    if {$nw_x0 != $sw_x0 || $ne_x0 != $se_x0 || $nw_y0 != $ne_y0 || $sw_y0 != $se_y0} {
      fail "the banks are not aligned in two columns and two rows"
    }
    if {[llength $failures] == $failed} {
      pass "channels [join $widths {, }] um"
    }
    foreach macro $macros {
      if {[[$macro getMaster] getName] eq "tl1_bank"} {
        continue
      }
      if {[um [[$macro getBBox] xMax]] > min($nw_x0, $sw_x0)} {
        fail "macro [$macro getName] lies outside the west ring"
      }
    }
  }
}

# Pin sides
proc pin_edges {bterm} {
  global die_width die_height
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      if {$x0 <= 0.001} { lappend edges west }
      if {$x1 >= $die_width - 0.001} { lappend edges east }
      if {$y0 <= 0.001} { lappend edges south }
      if {$y1 >= $die_height - 0.001} { lappend edges north }
      if {![llength $edges]} { lappend edges [list inside [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] }
    }
  }
  return $edges
}
if {$design eq "tl1_bank"} {
  set sides {clk channel * {east south}}
} else {
  set sides {
    core_clk southwest
    {req_* tex_* rst_n} west
    l2_* north
    {safety_flag test_* scan_*} south
  }
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edges [pin_edges $bterm]
  foreach {patterns allowed} $sides {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    if {$allowed eq "channel"} {
      # Middle of the data channel nearest the centre, half way up
      set channel_x ""
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          set middle [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
          if {$channel_x eq "" || abs($middle - $die_width / 2) < abs($channel_x - $die_width / 2)} {
            set channel_x $middle
          }
        }
      }
      lassign [lindex $edges 0] where x y
      set good [expr {$where eq "inside" && $channel_x ne "" && abs($x - $channel_x) < 0.05 && abs($y - $die_height / 2) < 0.5}]
    } elseif {$allowed eq "southwest"} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set good [expr {[um [$box xMax]] < $::env(WEST_RING_WIDTH) && [um [$box yMax]] < $::env(OUTER_RING_WIDTH) + $::env(WEST_RING_WIDTH)}]
    } else {
      set good [expr {[llength $edges] && [lindex $edges 0] in $allowed}]
    }
    if {!$good} {
      incr misplaced
      if {$misplaced <= 5} {
        fail "port $name lies at $edges, the plan gives $allowed"
      }
    }
    break
  }
}
if {!$misplaced} {
  pass "[llength [$block getBTerms]] ports on their edges"
}

# Scan: no register without a scan twin, every SE on scan_en, and each chain from its scan_in to its scan_out
proc driven_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[driven_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}
set scan_flops 0
set lockup_latches 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match scan_lockup_* [$inst getName]] && [regexp {^(DLL|DHL)} $master]} {
    incr lockup_latches
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] registers without scan, such as [lindex $plain_flops 0]"
}
set enabled 0
foreach iterm [driven_through_buffers [[$block findBTerm scan_en] getNet]] {
  if {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq "SE"} {
    incr enabled
  }
}
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clock_gates
  }
}
if {$enabled != $scan_flops + $clock_gates} {
  fail "scan_en reaches $enabled SE pins of $scan_flops scan flops and $clock_gates clock gates"
}

# A chain that changes clock quadrant must pass through a lockup latch. The latch is transparent
# while its clock is low (DLL), takes the clock of the flop before it with the same polarity, and
# has that flop's clock quadrant.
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
proc clock_path {iterm} {
  set path {}
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $path] < 100} {
    lappend path [$net getName] $inverted
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      break
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return $path
}
proc lockup_fault {latch flop} {
  if {![string match DLL* [[$latch getMaster] getName]]} {
    return "is [[$latch getMaster] getName], not a latch that is transparent while its clock is low"
  }
  if {[clock_quadrant $latch] ne [clock_quadrant $flop]} {
    return "is clocked in [clock_quadrant $latch], its flop [$flop getName] in [clock_quadrant $flop]"
  }
  set flop_path [clock_path [$flop findITerm CLK]]
  foreach {net inverted} [clock_path [$latch findITerm CLK]] {
    if {[dict exists $flop_path $net]} {
      if {[dict get $flop_path $net] != $inverted} {
        return "is clocked in the opposite phase to its flop [$flop getName]"
      }
      return {}
    }
  }
  return "shares no clock net with its flop [$flop getName]"
}
set clock_quadrants [dict get $target clock_quadrants]

set chained 0
set chained_latches 0
set chain_lengths {}
for {set chain 0} {$chain < [dict get $target scan_chains]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set length 0
  set net [$scan_in getNet]
  set flop {}
  set latch {}
  while 1 {
    set next {}
    set reached_out 0
    foreach load [driven_through_buffers $net] {
      if {$load eq $scan_out} {
        set reached_out 1
      } elseif {[string match *dbITerm* $load]} {
        set pin [[$load getMTerm] getName]
        set master [[[$load getInst] getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [regexp {^(DLL|DHL)} $master])} {
          lappend next $load
        }
      }
    }
    if {$reached_out || [llength $next] != 1 || $length > 100000} {
      break
    }
    set load [lindex $next 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} {
      if {$flop eq {} || $latch ne {}} {
        fail "chain $chain: latch [$inst getName] does not follow a flop"
      } elseif {[set fault [lockup_fault $inst $flop]] ne {}} {
        fail "chain $chain: lockup latch [$inst getName] $fault"
      }
      set latch $inst
      incr chained_latches
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$clock_quadrants && $flop ne {} && $latch eq {} && [clock_quadrant $inst] ne [clock_quadrant $flop]} {
      fail "chain $chain crosses from [clock_quadrant $flop] to [clock_quadrant $inst] without a lockup latch, [$flop getName] to [$inst getName]"
    }
    incr length
    set flop $inst
    set latch {}
    set net [[$inst findITerm QN] getNet]
  }
  if {!$reached_out} {
    fail "chain $chain stops after $length flops before scan_out\[$chain\]"
  }
  incr chained $length
  lappend chain_lengths $length
}
if {[llength $chain_lengths] && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
  fail "chain lengths [join $chain_lengths {, }] differ by more than one flop"
}
if {$chained_latches != $lockup_latches} {
  fail "the chains pass through $chained_latches of $lockup_latches lockup latches"
}
# Top: bank chains pass through the banks' own scan ports, scan_in[8 + 8b + i] to bank b's scan_in[i]
if {$design eq "yambio_tl1"} {
  set bank_chains 0
  for {set bank 0} {$bank < 4} {incr bank} {
    set inst [$block findInst u_bank$bank]
    if {$inst eq "NULL"} {
      continue
    }
    for {set i 0} {$i < 8} {incr i} {
      set chain [expr {8 + 8 * $bank + $i}]
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      set bank_in [$inst findITerm "scan_in\[$i\]"]
      set bank_out [$inst findITerm "scan_out\[$i\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL" || $bank_in eq "NULL" || $bank_out eq "NULL" || [$bank_out getNet] eq "NULL"} {
        fail "chain $chain has no port or bank pin"
        continue
      }
      if {$bank_in ni [driven_through_buffers [$scan_in getNet]] || $scan_out ni [driven_through_buffers [$bank_out getNet]]} {
        fail "chain $chain does not pass through u_bank$bank scan port $i"
        continue
      }
      incr bank_chains
    }
  }
  if {$bank_chains == 32} {
    pass "chains 8 to 39 through the banks' scan ports"
  }
}

if {$scan_flops && $chained == $scan_flops && ![llength $plain_flops]} {
  pass "$scan_flops scan flops in [dict get $target scan_chains] chains of [join $chain_lengths {, }] from scan_in to scan_out, $lockup_latches lockup latches, $enabled SE pins on scan_en"
} elseif {$chained != $scan_flops} {
  fail "the chains hold $chained of $scan_flops scan flops"
}

# Continuous integration: constraints, legal placement and supply
if {[info exists ::env(CHECK_CI)] && $::env(CHECK_CI)} {
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $session_log]
  if {$unmatched} {
    foreach line [split $session_log "\n"] {
      if {[regexp {not found\.$} $line]} {
        fail "constraint: $line"
      }
    }
  } else {
    pass "every name in [file tail $::env(MODE_SDC)] matches"
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_log [string trim [sta::redirect_string_end]]
  if {$setup_log ne ""} {
    fail "check_setup:\n$setup_log"
  } else {
    pass "check_setup clean"
  }

  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  } else {
    pass "placement legal"
  }

  foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message] || $message == 0} {
      fail "supply $supply does not reach every cell: $message"
    } else {
      pass "supply $supply connected"
    }
  }
}

if {[llength $failures]} {
  puts "CHECK FAIL: [llength $failures] failures on $::env(STAGE_INPUT)"
  exit 1
}
puts "CHECK PASS: $::env(STAGE_INPUT)"
