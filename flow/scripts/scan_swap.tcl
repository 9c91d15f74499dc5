# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and threshold voltage
source flow/scripts/open.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The SDFH has the DFFHQN's pins plus SE and SI, so the flop is rebuilt under its own name
# rather than resized. SI stays open until the chains are stitched after global placement.
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive threshold]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${threshold}]
  set name [$flop getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

# Any other register type would stay out of the chains
set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend unswapped "[$inst getName] ($master)"
  }
}
if {[llength $unswapped]} {
  error "Registers without a scan twin: [join $unswapped {, }]"
}

write_db $::env(STAGE_OUTPUT)
