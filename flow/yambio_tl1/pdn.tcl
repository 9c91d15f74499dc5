# Top power grid: rails in the channels, M6 and M7 straps, and an M8 and M9 mesh whose straps
# are the block's supply pins
source flow/scripts/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set micron [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set core [$block getCoreArea]
set bank0 [[$block findInst u_bank0] getBBox]
set bank1 [[$block findInst u_bank1] getBBox]

# M7 straps
# A row piece in a vertical channel is as short as the channel is wide, so the M7 pitch is
# chosen near the planned one such that a strap pair runs along the middle of the vertical arm
# and of the east ring. The west ring then gets one near its middle as well.
set m7_width 0.544
set m7_spacing 0.096
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set track [expr {double([[[ord::get_db_tech] findLayer M7] getPitch]) / $micron}]
set arm_middle [expr {([um [$bank0 xMax]] + [um [$bank1 xMin]]) / 2}]
set east_middle [expr {([um [$bank1 xMax]] + [um [$core xMax]]) / 2}]
set repeats [expr {round(($east_middle - $arm_middle) / $::env(PDN_TOP_STRAP_PITCH))}]
set m7_pitch [expr {round(($east_middle - $arm_middle) / $repeats / $track) * $track}]
set m7_offset [expr {fmod($arm_middle - $m7_pair / 2 - [um [$core xMin]], $m7_pitch)}]
set west_strap [expr {[um [$core xMin]] + $m7_offset + $m7_pair / 2}]
if {$west_strap > [um [$bank0 xMin]] - $::env(BANK_HALO) - $m7_pair / 2} {
  error "No M7 strap pair falls in the west ring (pitch $m7_pitch um, first pair at $west_strap um)"
}
puts [format "M7 strap pairs every %.3f um, over the vertical arm at %.3f um" $m7_pitch $arm_middle]

# Rails and straps of the channels and of the whole die
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# The stacks under the M7 straps take a cut pitch too: the default V6 array, 34 nm apart, broke
# the kit's cut spacing of 45 nm at every rail.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# M6 straps run over the banks and macros only. Over a channel they would lie along the rails
# and cut the rails below them off from the M7 straps.
# Vias between M6 and M7 with the default arrays break the kit's cut spacing rule.

# Banks: their M5 straps are their supply pins, crossed by the M6 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells tl1_bank -halo [lrepeat 4 0]
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_TOP_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macros: M5 straps across their M4 supply bars, and M6 straps across those
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_TOP_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

write_db $::env(STAGE_OUTPUT)
