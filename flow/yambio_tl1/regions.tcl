# Top regions: each unit is fenced beside the pins, banks and macros that it talks to
proc um_box {block box} {
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}

proc macro_box {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [um_box $block [$inst getBBox]]
    }
  }
  error "No macro matches $pattern"
}

set halo $::env(MACRO_HALO)
lassign [um_box $block [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [macro_box $block u_bank0] west_ring arm_top vertical_west north_ring
lassign [macro_box $block u_bank3] vertical_east south_ring east_ring arm_bottom
lassign [macro_box $block u_rob/u_ram_high/*] - - - rob_high_top
lassign [macro_box $block u_rob/u_ram_low/*] - - - rob_low_top
set vertical_middle [expr {($vertical_west + $vertical_east) / 2}]

# Boxes stop at the banks' halos, which hold no rows. Global placement spreads a fence's cells
# over its whole box, so a box with empty strips packs its rows beyond the target density.
set bank_halo $::env(BANK_HALO)
set west_ring [expr {$west_ring - $bank_halo}]
set arm_top [expr {$arm_top - $bank_halo}]
set arm_bottom [expr {$arm_bottom + $bank_halo}]
set vertical_west [expr {$vertical_west + $bank_halo}]
set vertical_east [expr {$vertical_east - $bank_halo}]
set north_ring [expr {$north_ring + $bank_halo}]
set south_ring [expr {$south_ring - $bank_halo}]

# Lengths along the spine. The ROB's entry state takes the whole west arm next to its macros.
# The write merger takes the vertical arm around the centre, MERGER_REACH_UM above and below the
# horizontal arm, between the response buffers that feed it and on the way to the ROB macros;
# spread over the horizontal arm on both sides of the centre together with the crossbar, its own
# nets crossed the centre more than 500 times, and the first global route of the placed top left
# 5,429 overflows, most of them there. The crossbar takes the horizontal arm east of the centre,
# beside the east banks' request pins. The fill router takes the north ring by the L2 fill pins.
# The miss arbiter takes the east arm next to the crossbar, about as far from the north banks'
# miss pins as from the south banks' and the L2 request pins. In the north ring east of the fill
# router, its write pointer lay 270 um from the south banks' miss pins and read -530 ps after
# global route. The response buffers fill the vertical arm beyond the write merger: up to the
# ring in the north, RESPONSE_REGION_UM in the south. With the misses above them in the arm,
# their cells and the miss buses met at the banks' miss pins (1,104 vertical overflows).
set rob_end $vertical_west
set merger_reach $::env(MERGER_REACH_UM)
set centre_east [expr {$vertical_east + $::env(CENTRE_EAST_UM)}]
set response_reach $::env(RESPONSE_REGION_UM)
set l2_reach $::env(L2_RING_REACH_UM)

# Region name, box and member patterns. Global placement keeps a fence's cells inside the
# bounding box of all its boxes, so every region is one box.
set regions [list \
  request [list $core_left [expr {$rob_high_top + $halo}] $west_ring $core_top] \
    {u_request_input/* u_coalescer/* u_config/*} \
  output [list $core_left [expr {$rob_low_top + $halo}] $west_ring $arm_top] \
    {u_output_buffer/* u_reset/*} \
  rob [list $west_ring $arm_bottom $rob_end $arm_top] \
    {u_rob/*} \
  merge [list $vertical_east $arm_bottom $centre_east $arm_top] \
    {u_crossbar/*} \
  merger [list $vertical_west [expr {$arm_bottom - $merger_reach}] $vertical_east [expr {$arm_top + $merger_reach}]] \
    {u_write_merger/*} \
  response_north [list $vertical_west [expr {$arm_top + $merger_reach}] $vertical_east $north_ring] \
    {g_response?0?.* g_response?1?.*} \
  response_south [list $vertical_west [expr {$arm_bottom - $merger_reach - $response_reach}] $vertical_east \
    [expr {$arm_bottom - $merger_reach}]] \
    {g_response?2?.* g_response?3?.*} \
  miss [list $centre_east $arm_bottom [expr {$centre_east + $::env(MISS_REGION_UM)}] $arm_top] \
    {u_miss_arbiter/*} \
  fill [list [expr {$vertical_middle - $l2_reach}] $north_ring [expr {$vertical_middle + $l2_reach}] $core_top] \
    {u_fill_router/*} \
  signature [list $core_left $core_bottom [expr {$vertical_east + $::env(SIGNATURE_EAST_UM)}] $south_ring] \
    {u_signature/*} \
]

# A box edge off the row and site grid left the legalizer unable to place a repeater that repair
# had put in the box's corner (DPL-0017), so every box shrinks onto the grid.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / [$block getDbUnitsPerMicron]}]
set row_height [expr {double([$site getHeight]) / [$block getDbUnitsPerMicron]}]
proc on_rows {box} {
  global core_left core_bottom site_width row_height
  lassign $box x0 y0 x1 y1
  set x0 [expr {$core_left + ceil(($x0 - $core_left) / $site_width - 1e-6) * $site_width}]
  set x1 [expr {$core_left + floor(($x1 - $core_left) / $site_width + 1e-6) * $site_width}]
  set y0 [expr {$core_bottom + ceil(($y0 - $core_bottom) / $row_height - 1e-6) * $row_height}]
  set y1 [expr {$core_bottom + floor(($y1 - $core_bottom) / $row_height + 1e-6) * $row_height}]
  return [list $x0 $y0 $x1 $y1]
}

set micron [$block getDbUnitsPerMicron]
foreach {name box patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [on_rows $box] x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "No cells found for region $name ($patterns)"
  }
  puts [format "Region %-15s %6d cells in %.3f %.3f %.3f %.3f" $name $members $x0 $y0 $x1 $y1]
}
