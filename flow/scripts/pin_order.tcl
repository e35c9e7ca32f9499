# ============================================================================
# pin_order.tcl : pin placement run alone on a floorplan database
# ============================================================================
source flow/scripts/common.tcl

set build    $::env(BUILD_DIR)
set database [expr {[info exists ::env(PIN_DATABASE)] ? $::env(PIN_DATABASE) : "$build/2_floorplan.odb"}]
load_design $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_shape {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The shapes that the database holds are kept, so that a run on a database
# whose pins are already placed shows whether pins.tcl places them alike.
foreach bterm [$block getBTerms] {
  set before([$bterm getName]) [pin_shape $bterm]
}

source flow/scripts/pins.tcl

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
set moved 0
set table [open $build/pin_order.txt w]
puts $table [format "%-18s %-10s %10s %10s" pin layer x_um y_um]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [lindex [pin_shape $bterm] 0]
  lassign $shape layer x1 y1 x2 y2
  puts $table [format "%-18s %-10s %10.3f %10.3f" [$bterm getName] $layer \
    [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
  if {$before([$bterm getName]) ne {} && $before([$bterm getName]) ne [pin_shape $bterm]} {
    incr moved
  }
}
close $table
puts "pin_order: wrote $build/pin_order.txt, $moved pins placed other than in $database"
if {$moved} {
  error "pins.tcl placed $moved pins other than the database holds"
}
