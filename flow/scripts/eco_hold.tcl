# Port register skew and hold on the extraction of the closing round's database: a closing-round
# clock buffer whose port registers are still late is sized up, and each flop input that misses
# the hold margin gets a delay cell beside it, then an incremental global and detailed route. The
# closing round times its new clock nets without wires, so their skew and hold are judged here.
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/fences.tcl
source flow/scripts/net_names.tcl
rename_colliding_nets
set_propagated_clock [all_clocks]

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
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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

# As in eco_close.tcl, the SDC is read again so that the port budgets count from the extracted tree
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -setup -from [get_ports {test_mode scan_en}]
report_worst_slack -max
report_worst_slack -min
report_tns

# Late port registers on a closing-round buffer
# Those buffers are fed from leaf nets, so sizing one up reroutes short nets only. The 14 PRQ
# registers that share the SW copy arrived 47.6 ps after the mean with a BUFx8; a BUFx12f takes
# them to about 40 ps. The resize keeps the extracted wires, so the hold check below sees it.
set data_inputs [get_ports -filter "direction == input"]
foreach control {clk scan_en test_mode} {
  set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports $control]]
}
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] [get_name [lindex [all_clocks] 0]]]
set slow [lindex $::env(CORNERS) 0]
set total 0.0
dict for {pin corners} $latencies {
  set total [expr {$total + [dict get $corners $slow]}]
}
set mean [expr {$total / [dict size $latencies]}]
set larger [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0]
set sized {}
dict for {pin corners} $latencies {
  if {[dict get $corners $slow] <= $mean + 42e-12} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set data_pins [get_pins -of_objects $cell -filter "direction == input"]
  if {![llength [find_timing_paths -from $data_inputs -to $data_pins -group_path_count 1]] &&
      ![llength [find_timing_paths -from $pin -to [all_outputs] -group_path_count 1]]} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set name [get_full_name $driver]
  if {[string match port_clock* $name] && ![dict exists $sized $name] &&
      [get_property $driver ref_name] ne [get_name $larger]} {
    replace_cell $driver $larger
    dict set sized $name 1
    puts "ECO: $name sized up to [get_name $larger] for [get_full_name $pin]"
  }
}

# Delay cells at data and scan inputs
# Only an input with 100 ps of setup slack gets one, and the cell stands beside its flop.
unset_dont_use $::env(HOLD_REPAIR_CELLS)
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set mended 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {D SI}} {
    continue
  }
  set hold [get_property $pin slack_min]
  if {$hold eq "INF" || $hold >= $::env(HOLD_SLACK_MARGIN_PS) || [get_property $pin slack_max] < 100} {
    continue
  }
  set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  puts "ECO: [get_full_name $pin] hold [format %.2f $hold] ps"
  set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] \
    -load_pins $pin -buffer_name hold_close$mended -net_name hold_close_net$mended]]
  $cell setLocation {*}[$flop getLocation]
  incr mended
}
set_dont_use $::env(HOLD_REPAIR_CELLS)
puts "ECO: $mended hold endpoints mended by a delay cell"
report_worst_slack -max
report_worst_slack -min

# Only new and resized cells move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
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

# Wires of the nets whose pins changed or moved go, and the incremental route redoes them
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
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
puts "ECO: wires of $destroyed nets destroyed"
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/eco_hold_congestion.rpt

set route_args [list -output_drc $::env(STAGE_REPORTS)/eco_hold_route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(STAGE_REPORTS)/eco_hold_antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area

write_db $::env(STAGE_OUTPUT)
