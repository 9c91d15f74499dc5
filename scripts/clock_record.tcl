# Tap arrivals and hold across each bank boundary at one corner, for the clock record
set ::clock_tree_built 1

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Inputs
foreach name {STAGE_INPUT RECORD_FILE RECORD_SPEF CORNERS MODE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  fail "one corner per session, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
if {![file exists $::env(STAGE_INPUT)]} {
  fail "no database $::env(STAGE_INPUT)"
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {![file exists $library]} {
    fail "no Liberty $library"
  }
}
# RECORD_SPEF=global_route takes the database's global routes for a record ahead of detailed routing.
set parasitics $::env(RECORD_SPEF)
if {$parasitics ne "global_route" && ![file exists $parasitics]} {
  fail "no parasitics $parasitics"
}

source flow/scripts/open.tcl
if {$parasitics eq "global_route"} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    fail "no global routes to estimate from: $message"
  }
} elseif {[catch {read_spef $parasitics} message]} {
  fail "read_spef $parasitics: $message"
}
set_propagated_clock [all_clocks]

set record [open $::env(RECORD_FILE).partial w]
puts $record "corner $corner"
puts $record "parasitics [file tail $parasitics]"
puts $record "database [file tail $::env(STAGE_INPUT)]"

proc arrivals {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "no pin $name"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "no clock arrival at $name"
  }
  return [list $early $late]
}

# Taps: the driver of every htree_tap_<quadrant> net, named by its instance, and every bank's clock
# pin. The top's final stage renames a net that bears its driver's name, so the routed top's tap
# nets end in _net.
set taps 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {![regexp {^htree_tap_(nw|ne|sw|se)(_net)?$} [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $record "tap [[$iterm getInst] getName] [join [arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]"
      incr taps
    }
  }
}
if {$taps != 4} {
  fail "$taps htree_tap_* nets with a driver, not 4"
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tl1_bank"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
if {[llength $banks] != 4} {
  fail "[llength $banks] tl1_bank instances, not 4"
}
foreach name $banks {
  puts $record "bank $name/clk [join [arrivals $name/clk]]"
}

# Worst hold slack into each bank's request and fill inputs, and out of its response and miss outputs
proc worst_hold {direction pins} {
  set paths [find_timing_paths -path_delay min {*}[expr {$direction eq "in" ? "-to" : "-through"}] $pins \
    -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach name $banks {
  foreach {direction patterns} {in {breq_* fill_*} out {bresp_* miss_*}} {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $name / $pattern}]]
    if {![llength $pins]} {
      fail "no $patterns pins on $name"
    }
    set worst [worst_hold $direction $pins]
    if {$worst eq "" || ![string is double -strict [lindex $worst 0]]} {
      fail "no hold path $direction of $name through $patterns"
    }
    puts $record "hold $name $direction [join $worst]"
  }
}

close $record
file rename -force $::env(RECORD_FILE).partial $::env(RECORD_FILE)
puts "Clock record at $corner written to $::env(RECORD_FILE)"
