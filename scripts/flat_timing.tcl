# Flat timing of both levels from their routed netlists and extracted parasitics, one mode and
# one corner a session, in sta. In the functional mode at the slow corner it also measures the
# clock: insertion delay and skew at every flop of both levels. Tap spread is the clock record's.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 595}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100}]
set session ${mode}_$corner
file mkdir $report_dir
set report_file $report_dir/flat_$session.rpt
set failed 0

proc result {name passed figure limit} {
  global failed
  if {!$passed} {
    set failed 1
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit"
}

# Leaf loads of a net, followed through the hierarchical pins on it except the one it was entered by
proc leaf_loads {net {entered ""}} {
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical]} {
      if {$pin ne $entered} {
        lappend loads {*}[leaf_loads [expr {[$pin net] eq $net ? [[$pin term] net] : [$pin net]}] $pin]
      }
    } elseif {[$pin is_load] && ![$pin is_top_level_port]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# Libraries of one corner, the bank's own timing view left out
if {![llength $::env(FLAT_LIBS)]} {
  error "no libraries given for the $corner corner"
}
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# Netlists. The bank's is read last, so that its module stands for every copy. Without a top
# netlist, one bank copy is timed alone inside a wrapper with the bank's own ports, under the
# bank's constraints, which serves while no routed top exists.
set bank_netlist $::env(BANK_NETLIST)
if {$::env(TOP_NETLIST) ne ""} {
  read_verilog $::env(TOP_NETLIST)
  set design yambio_tl1
} else {
  set ports {}
  set declarations {}
  set netlist [open $bank_netlist]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range port]} {
      lappend ports $port
      lappend declarations " $direction $range$port;"
    } elseif {[llength $ports] && [regexp {^\s*(wire|[A-Z]\w+ )} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [open $report_dir/bank_alone.v w]
  puts $wrapper "module bank_alone ([join $ports {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper " tl1_bank u_bank0 ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $report_dir/bank_alone.v
  set design bank_alone
}
read_verilog $bank_netlist
link_design $design

set banks [get_cells -filter "ref_name == tl1_bank" *]
set bank_names [lsort [lmap bank $banks {get_full_name $bank}]]
if {$design eq "yambio_tl1" && $bank_names ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  error "the top holds the bank copies {$bank_names}, not u_bank0 to u_bank3"
}

# Parasitics: the top's own, and the bank's for each copy under its instance path
proc read_parasitics {} {
  global design bank_names
  if {$design eq "yambio_tl1"} {
    read_spef $::env(TOP_SPEF)
  }
  foreach bank $bank_names {
    read_spef -path $bank $::env(BANK_SPEF)
  }
}
read_parasitics

# Constraints of the mode. Port budgets count from the built tree, so the SDC sees it as built.
set ::clock_tree_built 1
if {$design eq "yambio_tl1"} {
  read_sdc constraints/yambio_tl1/$mode.sdc
} else {
  read_sdc constraints/tl1_bank/$mode.sdc
}
set_propagated_clock [all_clocks]

# The bank's SDC derates its typical-only macros by 10%, and the top's SDC knows only its own.
set bank_macros [get_lib_cells -quiet {*/fakeram7_64x28 */fakeram_256x128}]
if {[llength $bank_macros] != 2} {
  error "the bank's macro views fakeram7_64x28 and fakeram_256x128 are not loaded"
}
set_timing_derate -early 0.90 -cell_delay $bank_macros
set_timing_derate -late 1.10 -cell_delay $bank_macros

# The SDC's set_load is timed wrongly until the parasitics are read again.
read_parasitics

# Every net with a load must have its parasitics. In the wrapper, the nets from its ports into the
# bank have none, since they belong to the wrapper.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count of unannotated drivers:\n$annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [expr {[string first / $name] < 0 ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
  if {$net eq "" || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  if {$design eq "bank_alone" && [sta::find_pin [get_full_name $net]] ne "NULL"} {
    continue
  }
  lappend unannotated $name
}

# Slack of the whole design
set slack [dict create \
  setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set boundary_worst {}

# A data path crosses a bank's boundary exactly when it passes a leaf load on the far side of
# one of its ports, so the slack at those loads is the worst slack across the boundary. The
# clock port is left out, and so are bank pins wired straight to a top port. -through on the
# ports themselves took far too long on the whole top.
# A port group is the bank port's name without its bit index (breq_tag for breq_tag[3]).
proc port_group {port} {
  set name [get_full_name $port]
  regsub {^.*/} $name {} name
  regsub {\\?\[[0-9]+\\?\]$} $name {} name
  return $name
}
set crossings {}
set group_worst {}
foreach bank $bank_names {
  foreach port [get_pins $bank/*] {
    set inward [expr {[get_property $port direction] eq "input"}]
    set far_net [expr {$inward ? [[$port term] net] : [$port net]}]
    if {$far_net eq "NULL"} {
      continue
    }
    foreach load [leaf_loads $far_net $port] {
      if {[sta::is_clock $load]} {
        continue
      }
      lappend crossings [list $bank [expr {$inward ? "in" : "out"}] $load [port_group $port]]
    }
  }
}
if {![llength $crossings]} {
  error "no leaf pin found behind the bank ports"
}
foreach {name side} {boundary_setup max boundary_hold min} {
  set worst ""
  foreach crossing $crossings {
    lassign $crossing bank direction load group
    set value [get_property $load slack_$side]
    if {[string is double -strict $value]} {
      set group_key "$group $direction"
      if {![dict exists $group_worst $name $group_key] || $value < [lindex [dict get $group_worst $name $group_key] 0]} {
        dict set group_worst $name $group_key [list $value $bank [get_full_name $load]]
      }
      set key "$bank $direction"
      if {![dict exists $boundary_worst $name $key] || $value < [lindex [dict get $boundary_worst $name $key] 0]} {
        dict set boundary_worst $name $key [list $value [get_full_name $load]]
      }
      if {$worst eq "" || $value < [lindex $worst 0]} {
        set worst [list $value $load]
      }
    }
  }
  dict set slack $name [expr {$worst eq "" ? "none" : [lindex $worst 0]}]
  dict set worst_load $name [lindex $worst 1]
}

set report [open $report_file w]
puts $report "flat timing, design $design, mode $mode, corner $corner, times in ps"
puts $report "bank copies: $bank_names"
puts $report "netlists: $::env(TOP_NETLIST) $bank_netlist"
puts $report "parasitics: [expr {$design eq "yambio_tl1" ? $::env(TOP_SPEF) : ""}] $::env(BANK_SPEF)"
puts $report "nets with a load but no parasitics: [llength $unannotated]"
foreach name [lrange $unannotated 0 19] {
  puts $report "  $name"
}
puts $report ""
puts $report [format "setup WNS %.1f, TNS %.1f, worst slack %.1f" [expr {min(0, [dict get $slack setup])}] $setup_tns [dict get $slack setup]]
puts $report [format "hold WNS %.1f, TNS %.1f, worst slack %.1f" [expr {min(0, [dict get $slack hold])}] $hold_tns [dict get $slack hold]]
puts $report ""
puts $report "worst slack across each bank boundary, into the bank and out of it"
foreach name {boundary_setup boundary_hold} {
  if {[dict exists $boundary_worst $name]} {
    dict for {key worst} [dict get $boundary_worst $name] {
      puts $report [format "  %-14s %-10s %8.1f  at %s" $name $key {*}$worst]
    }
  }
}
puts $report ""
puts $report "worst slack across the bank boundaries by port group, over the four copies"
foreach name {boundary_setup boundary_hold} {
  if {[dict exists $group_worst $name]} {
    foreach key [lsort [dict keys [dict get $group_worst $name]]] {
      puts $report [format "  %-14s %-18s %8.1f  %s at %s" $name $key {*}[dict get $group_worst $name $key]]
    }
  }
}
puts $report ""
close $report
foreach {side name} {max boundary_setup min boundary_hold} {
  report_checks -path_delay $side -group_path_count 10 -format end >> $report_file
  if {[dict get $worst_load $name] ne ""} {
    report_checks -path_delay $side -through [dict get $worst_load $name] -fields {capacitance slew} >> $report_file
  }
}

result flat_annotation_$session [expr {![llength $unannotated]}] [llength $unannotated] "=0"
dict for {name value} $slack {
  if {$value eq "none"} {
    result flat_${name}_$session 0 none ">=0ps"
  } else {
    result flat_${name}_$session [expr {$value >= 0}] [format "%.1fps" $value] ">=0ps"
  }
}

# Clock arrivals at the flops, late at the slow corner. The
# arrival counts from the clock edge at the port, so it includes the SDC's driving cell.
if {$mode eq "func" && $corner eq "slow"} {
  set clock [lindex [all_clocks] 0]
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  proc latency {pin} {
    return [get_property $pin arrival_max_rise]
  }

  # Flops only: the macros' clock pins are tapped early on purpose, and clock gates and scan
  # lockup latches are not edge-triggered.
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match fake* [[[$pin instance] cell] name]]} {
      lappend arrivals [list [get_full_name $pin] [latency $pin]]
    }
  }
  if {![llength $arrivals]} {
    error "no flop clock pin found"
  }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] earliest_pin earliest
  lassign [lindex $arrivals end] latest_pin latest
  set skew [expr {$latest - $earliest}]

  set entry [tcl::mathfunc::min {*}[lmap pin [leaf_loads [get_nets $source]] {latency $pin}]]

  set report [open $report_file a]
  puts $report "\nclock [get_name $clock] from port $source, late arrivals with the SDC's derates, in ps"
  puts $report [format "first cells after the port at %.1f ps (driving cell and wire)" $entry]
  puts $report [format "flops %d: earliest %.1f at %s, latest %.1f at %s" [llength $arrivals] $earliest $earliest_pin $latest $latest_pin]
  foreach flop [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
    puts $report [format "  %7.1f  %s" [lindex $flop 1] [lindex $flop 0]]
  }
  foreach level [concat $bank_names top] {
    set own {}
    foreach flop $arrivals {
      set in_bank [regexp {^(u_bank\d+)/} [lindex $flop 0] -> owner]
      if {($level eq "top" && !$in_bank) || ($in_bank && $owner eq $level)} {
        lappend own [lindex $flop 1]
      }
    }
    if {[llength $own]} {
      puts $report [format "  %-8s %6d flops, %6.1f to %6.1f" $level [llength $own] \
        [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
    }
  }
  close $report

  result clock_insertion [expr {$latest <= $insertion_limit}] [format "%.1fps" $latest] "<=${insertion_limit}ps"
  result clock_skew [expr {$skew <= $skew_limit}] [format "%.1fps" $skew] "<=${skew_limit}ps"
}

exit $failed
