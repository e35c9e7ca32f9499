# ============================================================================
# place.tcl : global and detailed placement with timing at the slow corner
# ============================================================================
source flow/scripts/common.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports
load_design $build/5_slices.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals stay on Metal2 to Metal5. TopMetal1 carries the grid and TopMetal2
# is left to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "LOCKED"} {
    lappend slices $inst
  }
}

# Timing-driven mode stays off, the setting known to work with scan flops on
# this kit. Routability-driven mode stays off too: on the frozen RTL it left
# cells that detailed placement could not legalize (DPL-0036, run x4). The
# target density is 0.40: at 0.55 the configuration table and the scheduler,
# with their 240-bit buses, packed into the west of the channel and the
# congestion estimate (two iterations) overflowed by 23,149 (run x2); at
# 0.40 by 11,026 (run x3), with setup still met.
global_placement -density 0.40 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
if {[file exists flow/scripts/scan_stitch.tcl]} {
  source flow/scripts/scan_stitch.tcl
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every signal port gets a buffer, inserted at its pin before electrical
# repair, so that the pin sees one cell and the wire to the logic is
# repaired below as an inner net. A slice register on a port keeps its
# place, with the buffer between it and the pin. The clock ports are left
# to the tree. The resets and the scan and test ports are buffered as well,
# since they switch (the resets at any time, the scan ports in shift mode)
# and their registers lie far from the west pins. The chains are stitched
# above, so scan_in and scan_out reach their flops. Note that the pin
# escape channel under the state macros holds no rows, so legalization takes
# the buffer of a south pin there to the nearest free row beside or above
# the state macros.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# buffer_ports skips a port whose loads are all buffers and an input held by
# case analysis, so any port still without its own buffer gets one here.
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} ||
      [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 &&
      [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}
puts "ports buffered by insert_buffer: $port_buffers"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Repair may size a slice register up but must never move one. Sizing a
# mirrored cell keeps its far edge and so shifts its origin by a site, which
# is put back here before legalization.
estimate_parasitics -placement
foreach inst $slices {
  set slice_place([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
}
foreach inst $slices {
  set slice_master([$inst getName]) [$inst getMaster]
}
# The margins leave room for routed wires that run longer than their
# placement estimates.
repair_design -slew_margin 20 -cap_margin 20

# A slice register that electrical repair upsized no longer fits its locked
# place (DPL-0033 on tap_rd_q[255] with the fitted wire parasitics), and
# holding the slices as dont-touch stops the repair at their D pins
# (RSZ-3006). Each such register gets its master back and a buffer beside
# it that takes its loads.
set slice_buffers 0
foreach inst $slices {
  if {[$inst getMaster] eq $slice_master([$inst getName])} {
    continue
  }
  $inst swapMaster $slice_master([$inst getName])
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [$inst getLocation] x y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slice_out_$slice_buffers
      incr slice_buffers
    }
  }
}
puts "slice registers buffered after electrical repair: $slice_buffers"
if {$slice_buffers > 0} {
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  foreach inst $slices {
    if {[$inst getMaster] ne $slice_master([$inst getName])} {
      $inst swapMaster $slice_master([$inst getName])
      puts "slice register resized again and restored: [$inst getName]"
    }
  }
}

# Setup repair with ideal clocks. The worst paths after electrical repair
# were chains of unit-drive gates and fanout buffers, which sizing and
# rebuffering shorten. The slice registers are held as dont-touch so that
# setup repair never resizes them. The margin covers the 0.05 to 0.14 ns
# that legalization took from the repaired paths.
foreach inst $slices {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.2
foreach inst $slices {
  $inst setDoNotTouch 0
}

foreach inst $slices {
  lassign $slice_place([$inst getName]) x y orient
  if {[concat [$inst getLocation] [$inst getOrient]] ne $slice_place([$inst getName])} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# Repair buffers along long wires can lie over the macros, further from a
# free row than the legalizer's default reach of 500 sites and 100 rows.
# Release run 8 stopped here with DPL-0036 on one such cell, as global
# route did in run y2 and release run 3.
detailed_placement -max_displacement 1000
check_placement -verbose -report_file_name $reports/6_place_check.rpt

# Repair buffers join the supplies by the rules that pdn.tcl stored.
global_connect

set moved {}
foreach inst $slices {
  if {[$inst getPlacementStatus] ne "LOCKED" ||
      [concat [$inst getLocation] [$inst getOrient]] ne $slice_place([$inst getName])} {
    lappend moved "[$inst getName] [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient] was $slice_place([$inst getName])"
  }
}
if {[llength $moved] > 0} {
  puts [join $moved "\n"]
  error "repair or legalization moved [llength $moved] slice registers"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Clocks are ideal until the tree is built.
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -format end \
  > $reports/6_place_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} \
  > $reports/6_place_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end \
  > $reports/6_place_hold.rpt
report_wns -digits 3 > $reports/6_place_wns.rpt
report_tns -digits 3 > $reports/6_place_tns.rpt
tee -quiet -file $reports/6_place_area.rpt {report_design_area}

set worst [open $reports/6_place_worst.rpt w]
puts $worst [format "%8s  %-64s %s" slack startpoint endpoint]
foreach path [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 10 -sort_by_slack] 0 9] {
  puts $worst [format "%8.3f  %-64s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst

write_db  $build/6_place.odb
write_def $build/6_place.def

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The grid hides the cells, so supply nets are left out of the picture. Batch
# runs have no display, so Qt renders off screen.
set ::env(QT_QPA_PLATFORM) offscreen
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $reports/6_place.png

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# The global route here is an estimate only. The database above was saved
# before it, so the routing stage starts from placement. The adjustments
# keep part of Metal2 and Metal3 free for pin access. They are set only
# now, because the placer reads them too and would inflate the cells. They
# are those of the global-route stage. With 0.65 and 0.5 on Metal2 and
# Metal3 the placement of run x3 overflowed by 5,526 after five iterations
# at 42 % mean usage; with 0.5 and 0.35 by 401.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The command is built as a list, since tee evaluates a braced body without
# substituting the variables in it.
tee -file $reports/6_place_congestion.rpt [list \
  global_route -congestion_iterations 5 -allow_congestion -verbose \
    -congestion_report_file $reports/6_place_congestion_map.rpt]
