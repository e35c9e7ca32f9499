# ============================================================================
# finish.tcl : fill cells, supply connections and final database
# ============================================================================
source flow/scripts/common.tcl
source flow/scripts/spef.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports
load_design $build/9_route.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only. The decap cells break rule M1.b of the kit's deck.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose -report_file_name $reports/10_final_check.rpt

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db  $build/10_final.odb
write_def $build/10_final.def
write_sdc $build/10_final.sdc
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/10_final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Extraction changes the database's wires, so it runs after the database is
# written, and its parasitics are written for the ECO, which times the
# database as it was routed. The reports read each corner's scaled copy,
# as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/10_final.spef
write_corner_spefs $build/10_final.spef
read_corner_spefs $build/10_final.spef
source flow/scripts/reports.tcl
stage_reports 10_final
