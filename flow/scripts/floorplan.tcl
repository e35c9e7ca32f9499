# ============================================================================
# floorplan.tcl : outline, macro placement, keep-outs and pins
# ============================================================================
source flow/scripts/common.tcl

set build $::env(BUILD_DIR)
load_design $build/1_synth.v

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Round a length in microns down or to the nearest multiple of a grid step.
proc snap {value step {mode nearest}} {
  set steps [expr {$value / $step}]
  if {$mode eq "down"} {
    set steps [expr {floor($steps + 1e-6)}]
  } else {
    set steps [expr {round($steps)}]
  }
  return [expr {round($steps) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set tap_macros   {}
set state_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  switch -- [$master getName] {
    RM_IHPSG13_1P_2048x64_c2_bm_bist {
      if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_mac_lane\.g_bank\\?\[(\d+)\\?\]} $name -> lane bank]} {
        error "tap macro $name does not follow the lane and bank naming"
      }
      lappend tap_macros [list $lane $bank $inst]
    }
    RM_IHPSG13_1P_256x64_c2_bm_bist {
      if {![regexp {u_state_ram(\d+)\.u_macro} $name -> index]} {
        error "state macro $name does not follow the state naming"
      }
      lappend state_macros [list $index $inst]
    }
    default {
      error "unexpected block [$master getName] ($name)"
    }
  }
}
if {[llength $tap_macros] != 6 || [llength $state_macros] != 2} {
  error "expected 6 tap and 2 state macros, found [llength $tap_macros] and [llength $state_macros]"
}

# The outline is the one fixed at RTL freeze: the core of the synthesis of
# commit c881b19 (55,886 logic cells) at 52 % utilization, twice as wide as
# it is tall, in 521 whole rows and 8,206 whole sites. It no longer follows
# the netlist: release run 10 still sized the core from its own synthesis,
# 2.2 % larger after the lookup split of commit 652b341, and came out at
# 3,981.6 x 2,003.4 um against the locked 3,959.04 x 1,992.06 um.
set core_rows   521
set core_sites  8206
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]

# No core ring is used, since the TopMetal1 straps carry the supply pins to
# the die edge. The margin only keeps cells clear of the pins at the edge.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
if {abs([microns [$core dx]] - $core_width) > 1e-3 || abs([microns [$core dy]] - $core_height) > 1e-3} {
  error "core snapped to [microns [$core dx]] x [microns [$core dy]], planned $core_width x $core_height"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Positions are core coordinates on the site and row grid. A macro at the
# east or north core edge is set back to the grid, which leaves a sliver of
# less than one site or one row that is blocked below.
set tap_master   [[lindex $tap_macros 0 2] getMaster]
set state_master [[lindex $state_macros 0 1] getMaster]
set tap_width    [microns [$tap_master getWidth]]
set tap_height   [microns [$tap_master getHeight]]
set state_width  [microns [$state_master getWidth]]
set state_height [microns [$state_master getHeight]]

set pair_pitch [snap 824.0 $site_width]
set top_y      [snap [expr {$core_height - $tap_height}] $row_height down]
set east_x     [snap [expr {$core_width - $tap_width}] $site_width down]
# The state macros stand on a pin escape channel (section "Pin escape
# channel" below) of whole rows above the south core edge.
set channel_rows 5
set state_y    [expr {$channel_rows * $row_height}]
set state_x    [snap [expr {($core_width - $pair_pitch - $state_width) / 2.0}] $site_width]

# Tap slots in the order of the global bank index (lane * banks + bank), so
# that with two lanes lane 0 takes the west column and lane 1 the east one.
set slots {
  {west_top   0              top    R0}
  {west_inner pair           top    R0}
  {west_south 0              bottom MX}
  {east_top   east           top    R0}
  {east_inner east_pair      top    R0}
  {east_south east           bottom MX}
}
set lanes [llength [lsort -unique [lmap entry $tap_macros {lindex $entry 0}]]]
set banks [expr {6 / $lanes}]

set placed {}
foreach entry $tap_macros {
  lassign $entry lane bank inst
  lassign [lindex $slots [expr {$lane * $banks + $bank}]] slot column row orientation
  switch -- $column {
    0         { set x 0.0 }
    pair      { set x $pair_pitch }
    east      { set x $east_x }
    east_pair { set x [expr {$east_x - $pair_pitch}] }
  }
  set y [expr {$row eq "top" ? $top_y : 0.0}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
  lappend placed [list $slot $lane $bank $orientation $x $y [$inst getName]]
}

foreach entry $state_macros {
  lassign $entry index inst
  set x [expr {$state_x + $index * $pair_pitch}]
  place_macro -macro_name [$inst getName] -orientation MX -exact \
    -location [list [expr {$core_x + $x}] [expr {$core_y + $state_y}]]
  lappend placed [list state$index - $index MX $x $state_y [$inst getName]]
}

# ----------------------------------------------------------------------------
# Halos and rows
# ----------------------------------------------------------------------------
# Every pin lies on the macro edge that faces the channel, so the north and
# south edges keep one micron only. That clears the wide-metal spacing of the
# first row to the macro's Metal1 obstruction and lets the slice registers
# sit right under the pins. The sides keep ten microns for the grid and the
# router. The database stores a halo as a rectangle, so each axis takes one
# value on both sides, also where a side lies on the core edge.
set pin_halo  1.0
set side_halo [expr {21 * $site_width}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set side [expr {round($side_halo * $dbu)}]
    set edge [expr {round($pin_halo * $dbu)}]
    odb::dbBox_create $inst $side $edge $side $edge
  }
}

cut_rows -halo_width_x $side_halo -halo_width_y $pin_halo

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------
proc block_core {x1 y1 x2 y2} {
  create_blockage -region [list [expr {$::core_x + $x1}] [expr {$::core_y + $y1}] \
    [expr {$::core_x + $x2}] [expr {$::core_y + $y2}]]
}

# grid slivers at the east and north edges
block_core [expr {$east_x + $tap_width}] 0 $core_width $core_height
block_core 0 [expr {$top_y + $tap_height}] $core_width $core_height

# dead-end channels between the macros of each pair
block_core $tap_width $top_y $pair_pitch $core_height
block_core [expr {$east_x - $pair_pitch + $tap_width}] $top_y $east_x $core_height
block_core [expr {$state_x + $state_width}] $state_y [expr {$state_x + $pair_pitch}] \
  [expr {$state_y + $state_height}]

# The first rows above the state macros stay empty, fill included. The cells'
# NWell in the row next to a state macro came 1.565 um from the macro's own,
# against the PWell width of 1.8 um between NWells of different nets (NW.b1,
# release run 4), where the pin halo is only 1 um. With the band only as
# wide as the macros, the fill cells just past their outer corners still
# stood 1.565 um from the macros' NWell corners (release run 6, markers at
# x 1175.16 and 2783.72 um), so the band reaches a side halo past each end.
block_core [expr {$state_x - $side_halo}] [expr {$state_y + $state_height}] \
  [expr {$state_x + $pair_pitch + $state_width + $side_halo}] \
  [expr {$state_y + $state_height + $pin_halo + 2 * $row_height}]

# ----------------------------------------------------------------------------
# Pin escape channel
# ----------------------------------------------------------------------------
# The state macros block Metal1 to Metal4, the only vertical routing layers,
# and 34 south pins lie under each of them (release 1.1's LEF abstract,
# 22.08 um pitch), with timing_step[7] under the gap. Each of those nets
# leaves on Metal3 along the channel to a macro end or to the gap, on its
# Metal2 stub from the pin. The channel is sized for all 34 nets of one
# macro leaving the same way, with no reliance on the router splitting
# them: global route derates Metal3 by 0.2 (grt.tcl), so 34 / 0.8 = 42.5,
# or 43 tracks of 0.42 um, 18.06 um, and the row grid (3.78 um) gives five
# rows, 18.9 um and 45 tracks. The die margin below the core (11.34 um, 27
# tracks) and Metal5 over the channel stay spare. The channel spans the
# macros and their side halos and holds no rows, so that no cell, fill
# included, stands in it, and the power grid's Metal1 rails stop at its
# ends; the TopMetal1 straps cross it.
proc cut_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set lx [expr {round(($::core_x + $x1) * $::dbu)}]
  set ly [expr {round(($::core_y + $y1) * $::dbu)}]
  set ux [expr {round(($::core_x + $x2) * $::dbu)}]
  set uy [expr {round(($::core_y + $y2) * $::dbu)}]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ly || [$box yMin] >= $uy || [$box xMax] <= $lx || [$box xMin] >= $ux} {
      continue
    }
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set x0     [$box xMin]
    set y0     [$box yMin]
    set x_end  [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($lx - $x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x0 $y0 $orient HORIZONTAL $west_sites $step
    }
    set east_x0    [expr {$x0 + (($ux - $x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($x_end - $east_x0) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x0 $y0 $orient HORIZONTAL $east_sites $step
    }
    incr cut
  }
  return $cut
}
set channel_x1 [expr {$state_x - $side_halo}]
set channel_x2 [expr {$state_x + $pair_pitch + $state_width + $side_halo}]
set channel_cut [cut_rows_in $channel_x1 0 $channel_x2 $state_y]
puts [format "pin escape channel: %.2f um high, x %.2f to %.2f um (core), %d rows cut" \
  $state_y $channel_x1 $channel_x2 $channel_cut]

# The pockets beside the state macros, east of tap bank 2 and west of bank
# 5, stay open. In run c8, with only the rows under the state macros
# blocked 380 um up, cells filled 500 um high pockets there and the overflow
# after the tree gathered over bank 2's north edge. With the state macros
# on the channel the pockets are 146 um high, and open, blocked or under a
# partial blockage they gave no overflow (trials f1 to f5).

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The platform's own tracks miss the cells' pin grid. Metal1 to Metal5 take
# the site width (0.48 um) in x and a ninth of a row (0.42 um) in y instead.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/scripts/pins.tcl

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

set report [open $build/reports/floorplan.txt w]
puts $report [format "%-20s %12.1f um2" cell_area   $cell_area]
puts $report [format "%-20s %12.1f um2" macro_area  $macro_area]
puts $report [format "%-20s %12.2f um"  core_width  $core_width]
puts $report [format "%-20s %12.2f um"  core_height $core_height]
puts $report [format "%-20s %12.2f um"  die_width   $die_width]
puts $report [format "%-20s %12.2f um"  die_height  $die_height]
puts $report [format "%-20s %12.2f um"  core_x      $core_x]
puts $report [format "%-20s %12.2f um"  core_y      $core_y]
puts $report [format "%-20s %12.2f %%"  utilization [expr {100.0 * $utilization}]]
puts $report ""
puts $report [format "%-12s %-5s %-5s %-4s %10s %10s  %s" slot lane bank orient x y instance]
foreach entry $placed {
  puts $report [format "%-12s %-5s %-5s %-4s %10.2f %10.2f  %s" {*}$entry]
}
close $report

write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
