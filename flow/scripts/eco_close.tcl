# Closing ECO round on the routed database, on the extraction of the second round's database:
# long select nets split by their loads, setup repair against port budgets measured on the
# extracted tree, and late port registers moved to a buffer of their own beside their leaf
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/fences.tcl
source flow/scripts/net_names.tcl
rename_colliding_nets
set_propagated_clock [all_clocks]

proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return [list $name [$inst getLocation]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Cells and net pins as routed
remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [footprint $inst]
}
set routed_pins {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
set spef [file rootname $::env(STAGE_INPUT)].spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The port budgets count from the mean clock arrival that the SDC measures while it is read, and
# open.tcl reads it before the parasitics. Measured on the bare tree, it put input paths 22 ps
# ahead of sign-off and outputs 22 ps behind, so the second round mended scan_out[7] and left the
# request inputs failing. The SDC is read again here, on the extracted tree.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -setup -from [get_ports {test_mode scan_en}]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Long select nets
# repair_design judges a net by its own Steiner estimate and did not see these: a BUFx10 or BUFx16f
# drives 20 to 55 gate inputs over 50 um of the PRQ or the response queue, and the far inputs read
# up to 0.42 ns of slew. The loads over three quarters of the limit get a buffer at their centre.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets {}
set slew_limit {}
foreach {match pin limit} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set net [get_nets -of_objects [get_pins $pin]]
  dict set slew_nets [get_full_name $net] $net
  set slew_limit $limit
}
set split_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set splits 0
dict for {name net} $slew_nets {
  set far {}
  set far_insts {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 0.75 * $slew_limit} {
      lappend far $pin
      lappend far_insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $split_cell -net $net -load_pins $far \
    -buffer_name slew_split$splits -net_name slew_split_net$splits]]
  $buffer setLocation {*}[centroid $far_insts]
  puts "ECO: net $name split, [llength $far] far loads on [$buffer getName]"
  incr splits
}

# Setup repair
# A resized cell's nets are timed without their wires until they are routed again, so the repair
# aims 25 ps above zero. The late port registers below also lose up to about 15 ps of setup when
# they are moved to their earlier clock.
# The delay cells stay as they are. Without this, the repair swapped the two on the scan_in[6]
# path (21 ps of setup) for buffers, and that input's hold read -11 ps.
set delay_cells [get_cells -filter "ref_name =~ HB*"]
set_dont_touch $delay_cells
repair_timing -setup -setup_margin 25 -skip_last_gasp
unset_dont_touch $delay_cells
report_worst_slack -max
report_worst_slack -min
report_tns

# Late port registers
# The bank's tree reaches two corners late: the SW PRQ leaves hang on a level-3 buffer 70 um to
# their east, whose wire arrives with 138 ps of slew, and the NE valid bit leaves on a branch wire
# with 179 ps of slew. The port registers that arrive more than 42 ps after the mean (the limit is
# 5% of the period, 45.45 ps) leave their leaf for a copy of the leaf buffer of their own.
# The copy is fed from a nearby leaf of the same tree that arrives 30 to 45 ps earlier, or else
# from the leaf's own input, beside that net's driver. A branch net is never fed where its far
# end is: the first version did so at the SW leaves, the router laid the 80 um branch again, and
# its slew at the leaves rose from 138 to 361 ps.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The port or the clock gate at the head of a buffer's clock tree
proc clock_root {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [input_net $inst]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inst $driver
  }
  return ""
}

set data_inputs [get_ports -filter "direction == input"]
foreach control {clk scan_en test_mode} {
  set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports $control]]
}
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] [get_name [lindex [all_clocks] 0]]]
set slow [lindex $::env(CORNERS) 0]
set total 0.0
set leaf_times {}
dict for {pin corners} $latencies {
  set time [dict get $corners $slow]
  set total [expr {$total + $time}]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    dict lappend leaf_times [$clock_net getName] $time
  }
}
set mean [expr {$total / [dict size $latencies]}]
puts "ECO: mean register clock arrival [format %.1f [expr {$mean * 1e12}]] ps at $slow"

set late_by_leaf {}
dict for {pin corners} $latencies {
  set time [dict get $corners $slow]
  if {$time <= $mean + 42e-12} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set data_pins [get_pins -of_objects $cell -filter "direction == input"]
  if {![llength [find_timing_paths -from $data_inputs -to $data_pins -group_path_count 1]] &&
      ![llength [find_timing_paths -from $pin -to [all_outputs] -group_path_count 1]]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  dict lappend late_by_leaf [[[$inst findITerm CLK] getNet] getName] [list $inst $time]
}

set leaf_splits 0
dict for {leaf_net late} $late_by_leaf {
  set leaf [net_driver [$block findNet $leaf_net]]
  set registers [lmap entry $late {lindex $entry 0}]
  set late_time [tcl::mathfunc::min {*}[lmap entry $late {lindex $entry 1}]]
  if {[llength $registers] >= [llength [[$block findNet $leaf_net] getITerms]] - 1} {
    continue
  }
  lassign [centroid $registers] cx cy
  set root [clock_root $leaf]

  set source ""
  set best_distance [expr {30 * [$block getDbUnitsPerMicron]}]
  dict for {other times} $leaf_times {
    set other_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$other_mean > $late_time - 30e-12 || $other_mean < $late_time - 45e-12} {
      continue
    }
    set other_net [$block findNet $other]
    set driver [net_driver $other_net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [clock_root $driver] ne $root} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set source $other_net
      set location [list $cx $cy]
    }
  }
  if {$source eq ""} {
    set source [input_net $leaf]
    set location [[net_driver $source] getLocation]
  }

  set buffer [odb::dbInst_create $block [$leaf getMaster] port_clock$leaf_splits]
  set net [odb::dbNet_create $block port_clock_net$leaf_splits]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  puts "ECO: [llength $registers] port registers of [$leaf getName] moved to [$buffer getName], fed from [$source getName]"
  incr leaf_splits
}
global_connect

# Only new and resized cells move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [footprint $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved go, and the incremental route redoes them
set changed_cells 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [footprint $inst]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}
set destroyed 0
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: $changed_cells new or changed cells, wires of $destroyed nets destroyed"
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/eco_close_congestion.rpt

# A pin that loses its access point stops the detailed router (DRT-1231); as in eco.tcl, the
# stage then names that pin's net for the next attempt, which destroys its wires too.
set reroute_file $::env(STAGE_REPORTS)/$::env(RUN_LOG_NAME_STEM)_reroute.txt
if {[file exists $reroute_file]} {
  set channel [open $reroute_file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: wires of [llength $names] nets destroyed for pins that lost access in an earlier attempt"
}

set route_args [list -output_drc $::env(STAGE_REPORTS)/eco_close_route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set log [utl::teeStringEnd]
if {$failed} {
  set channel [open $reroute_file a]
  foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        puts $channel [[$iterm getNet] getName]
      }
    }
  }
  close $channel
  error "detailed route failed: $message"
}
file delete $reroute_file

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(STAGE_REPORTS)/eco_close_antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area

write_db $::env(STAGE_OUTPUT)
