# Bank power grid: M1 and M2 rails, M5 straps that are the partition's power pins
source flow/scripts/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set micron [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $micron}]
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $micron}]

# Each strap pair is VDD and VSS side by side. The pairs are offset so that
# the clock pin lies midway between two of them.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch $::env(PDN_STRAP_PITCH)
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set strap_offset [expr {fmod($clock_x - $core_left - ($strap_pitch + $pair_width) / 2 + 10 * $strap_pitch, $strap_pitch)}]

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The macros' supply pins are M4 bars across their width, which the M5 straps cross.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(STAGE_OUTPUT)
