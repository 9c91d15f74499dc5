# ECO on the routed database: electrical, setup and hold repair on extracted parasitics, then an
# incremental global and detailed route. The second round (eco_setup.tcl) runs it again on the
# first round's database and extraction, without hold repair.
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/fences.tcl
source flow/scripts/net_names.tcl
rename_colliding_nets
set_propagated_clock [all_clocks]

# A cell's footprint is its master without the threshold flavor. A swap between flavors keeps
# the pins, so the cell keeps its place and its wires.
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

# The incremental route must start ahead of the parasitics. Started later, it misses the nets
# that repair made, and routed two of them straight over a data macro.
global_route -start_incremental

# The routed database's own extraction at each corner. Estimates would replace every extracted
# net (and the incremental route then refuses to start, EST-0104), so a net that repair changes
# is timed without its wire (EST-0027).
set spef [file rootname $::env(STAGE_INPUT)].spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp

# Hold repair alone may use the HB delay cells. The second round (eco_setup.tcl) repairs no hold:
# the first round's delay cells are in the extraction it reads, and it mends setup and slew on
# their wires.
set eco_hold [expr {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD)}]
unset_dont_use $::env(HOLD_REPAIR_CELLS)
if {$eco_hold} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS)
}

# Hold repair leaves an endpoint now and then (RSZ-0064). A delay cell at the flop's data or scan
# input mends it where setup has room for the cell, and stands beside the flop. The first version
# of this loop took every input pin, clock pins among them, and the bank's setup read -972 ps
# after it where it had read -43 ps.
# Both corners' libraries hold the cell, and insert_buffer takes one of them. It returns the new
# cell, whose name it extends with a number.
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set mended 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {D SI}} {
    continue
  }
  set hold [get_property $pin slack_min]
  if {!$eco_hold || $hold eq "INF" || $hold >= 0 || [get_property $pin slack_max] < 100} {
    continue
  }
  set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] \
    -load_pins $pin -buffer_name hold_eco$mended -net_name hold_eco_net$mended]]
  $cell setLocation {*}[$flop getLocation]
  incr mended
}
puts "ECO: $mended hold endpoints mended by a delay cell"
set_dont_use $::env(HOLD_REPAIR_CELLS)
report_worst_slack -max
report_worst_slack -min
report_tns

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
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/eco_congestion.rpt

# A pin that loses its access point stops the detailed router (DRT-1231), also on nets that
# were not touched, and a second detailed_route in the same session does not recover. The
# stage then writes that pin's net to a file and fails, and make runs it again, with those
# nets' wires destroyed as well.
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

set route_args [list -output_drc $::env(STAGE_REPORTS)/eco_route_drc.rpt -save_guide_updates -verbose 1]
# The router's default of 64 iterations is no cap here: the bank's ECO route sat at one violation
# from its 22nd iteration, at up to 6 minutes an iteration. A level caps it by ECO_ROUTE_ITERATIONS,
# or else by its detailed route's DETAIL_ROUTE_ITERATIONS.
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
} elseif {[info exists ::env(DETAIL_ROUTE_ITERATIONS)]} {
  lappend route_args -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
}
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
check_antennas -report_file $::env(STAGE_REPORTS)/eco_antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area

write_db $::env(STAGE_OUTPUT)
