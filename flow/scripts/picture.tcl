# ============================================================================
# picture.tcl : picture of the routed block for the README
# ============================================================================
# Reads the database that is signed off and writes the whole die, with the
# supply nets left out so that cells and signal wires show.
source flow/scripts/common.tcl

set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "11_eco"}]
load_design $build/$stage.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $build/reports/${stage}.png
if {![file exists $build/reports/${stage}.png]} {
  error "no picture written"
}
