# One mode's constraints at one corner as plain SDC for the hand-off
# The port budgets become delays against a register of the routed tree, so the written file needs
# no procedure of the sign-off installation. open.tcl reads the SDC before any parasitics, where
# at_mean_arrival would pick its reference register on the bare tree; the SDC is read again here
# on the level's extracted parasitics, so that the register is the one picked with them in.
set ::clock_tree_built 1
if {[llength $::env(CORNERS)] != 1} {
  error "The mode's SDC needs a session with one corner, not $::env(CORNERS)"
}

# Clock gate arcs without their condition
# The kit's ICGx cells time the falling GCLK edge only "when (ENA) + (!ENA * SE)". With scan_en
# set by case analysis in shift, that left the gated flops without a rising clock edge, and the
# mean arrival came from the falling one, 31 ps late on the bank at SS. Sign-off times the gates
# from a copy of the sequential libraries without that condition, and so does this session.
set corner_libraries [string toupper $::env(CORNERS)]_LIB_FILES
set library_copies [file join [file dirname $::env(SDC_OUTPUT)] liberty_$::env(CORNERS)]
file mkdir $library_copies
set libraries {}
foreach library $::env($corner_libraries) {
  if {![string match *_SEQ_* [file tail $library]]} {
    lappend libraries $library
    continue
  }
  set input [open $library]
  set lines [split [read $input] "\n"]
  close $input
  set kept {}
  set removed 0
  set previous ""
  foreach line $lines {
    if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
        && [string trim $previous] eq {timing_type : combinational_fall;}} {
      incr removed
    } else {
      lappend kept $line
    }
    set previous $line
  }
  set copy [file join $library_copies [file tail $library]]
  set output [open $copy w]
  puts -nonewline $output [join $kept "\n"]
  close $output
  puts "Clock gate arcs of [file tail $library]: $removed conditions removed"
  lappend libraries $copy
}
set ::env($corner_libraries) $libraries

source flow/scripts/open.tcl
read_spef $::env(MODE_SPEF)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(SDC_OUTPUT)]
write_sdc -no_timestamp $::env(SDC_OUTPUT)
