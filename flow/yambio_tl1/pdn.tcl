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
set bank2 [[$block findInst u_bank2] getBBox]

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

# Second M7 pair in the west ring
# The lattice leaves one pair near the ring's east edge, so the ring's rows were fed from one end
# and the SRAMs' M6 straps met one M7 strap of each net. A second pair halfway to the core edge
# feeds the rows from both sides and lies over the SRAMs. It costs no M7 track over the banks.
set west_offset [expr {round(($west_strap - [um [$core xMin]] - $m7_pair) / 2 / $track) * $track}]

# M8 pairs over the bank rows' centre lines
# The sign-off solver puts a hardened block's whole current on one node at the block's centre
# line, so the M7 run from that line to the nearest M8 strap carried each bank's current. The
# pitch is the nearest to PDN_M8_PITCH that puts a pair astride the centre line of both bank
# rows. This serves the solver's model only, since in silicon the banks draw their current over
# their whole area. M8 carries no signals, so the dense mesh costs no routing.
set m8_width 1.6
set m8_spacing 1.0
set upper_centre [expr {([um [$bank0 yMin]] + [um [$bank0 yMax]]) / 2}]
set lower_centre [expr {([um [$bank2 yMin]] + [um [$bank2 yMax]]) / 2}]
set rows_apart [expr {$upper_centre - $lower_centre}]
set m8_pitch [expr {$rows_apart / round($rows_apart / $::env(PDN_M8_PITCH))}]
set m8_offset [expr {fmod($lower_centre - ($m8_width + $m8_spacing) / 2 - [um [$core yMin]], $m8_pitch)}]
puts [format "M8 strap pairs every %.5f um, astride y = %.3f um and %.3f um" $m8_pitch $lower_centre $upper_centre]

# Rails and straps of the channels and of the whole die
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $west_offset \
  -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# The stacks under the M7 straps take a cut pitch too: the default V6 array, 34 nm apart, broke
# the kit's cut spacing of 45 nm at every rail. Two cuts a column: sized to the strap's width,
# each stack drew M3 to M5 landings about 0.5 um wide across the vertical tracks at every rail,
# and a quarter of the detailed router's violations lay on those columns. A stack feeds one rail
# segment of 10.8 um (about 2.9 um2 of cells, some microamperes), for which two cuts a level are
# ample in silicon too. The M6 to M7 array stays as wide as the strap, since M6 runs along it.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# M6 straps run over the banks and macros only. Over a channel they would lie along the rails
# and cut the rails below them off from the M7 straps.
# Vias between M6 and M7 with the default arrays break the kit's cut spacing rule.

# Banks: their M5 straps are their supply pins, crossed by the M6 straps.
# Offsets count from the bank's lower edge, and the pairs lie symmetric about its centre line, so
# mirrored banks get the same grid. The four wide straps on the centre line serve the solver's
# model only: it ties the bank's current to its M5 pins at that line, and there they hand the
# current straight to M6 and M7. In silicon the regular pairs carry it.
set bank_centre [expr {([um [$bank0 yMax]] - [um [$bank0 yMin]]) / 2}]
set bank_offset [expr {fmod($bank_centre - $::env(PDN_TOP_STRAP_PITCH) / 2 - (0.288 + 0.096) / 2, \
  $::env(PDN_TOP_STRAP_PITCH))}]
set centre_offset [expr {$bank_centre - 1.5 * (0.544 + 0.096)}]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells tl1_bank -halo [lrepeat 4 0]
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_TOP_STRAP_PITCH) \
  -offset $bank_offset
add_pdn_stripe -grid banks -layer M6 -width 0.544 -spacing 0.096 -pitch [expr {2 * (0.544 + 0.096)}] \
  -offset $centre_offset -number_of_straps 2 -starts_with POWER
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macros: M5 straps across their M4 supply bars, and M6 straps across those
# The M6 straps run at half the banks' pitch, because each SRAM's current reaches M7 only where
# they cross the two west-ring M7 pairs.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

write_db $::env(STAGE_OUTPUT)
