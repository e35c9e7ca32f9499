# ============================================================================
# views_ports.tcl : the block's own port timing beside its timing models
# ============================================================================
# The figures are those of the timing model's arcs, taken from the routed
# database with the corner's SPEF: a setup or hold margin from the pin to
# the register, counted from the clock pin, and the clock to output delay
# at the SDC's load. PORTS_SDC names the constraints: signoff (the func SDC
# as sign-off reads it) or model (the copy without input drivers that the
# timing model was written from). Clock uncertainty is left to the chip, as
# in the model, and each figure is taken with and without the derates.
set build    $::env(BUILD_DIR)
set work     $build/views_work
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set stage    [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "11_eco"}]
set corner   $::env(VIEW_CORNER)
set sdc      $::env(PORTS_SDC)
file mkdir $work

# A few ports of every interface, the first and last bit of each bus.
set ports {
  sample_valid sample_ready sample_call[0] sample_i[0] sample_q[11]
  timing_valid timing_call[0] timing_step[0] timing_step[15]
  symbol_valid symbol_ready symbol_call[0] symbol_i[0] symbol_q[15]
  ring_in_valid ring_in_data[0] ring_in_data[15]
  ring_out_valid ring_out_data[0] ring_out_data[15]
}

switch -- $corner {
  slow    { lassign {slow_1p08V_125C slow_1p08V_125C} cell_suffix macro_suffix }
  fast    { lassign {fast_1p32V_m40C fast_1p32V_m55C} cell_suffix macro_suffix }
  default { error "unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_${cell_suffix}.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_${macro_suffix}.lib
}
read_db $build/$stage.odb
read_spef $build/$stage.$corner.spef

set ::clock_tree_built 1
set ::env(TEST_PINS_HELD) 1
switch -- $sdc {
  signoff { set sdc_file flow/constraints/func.sdc }
  model   { set sdc_file $work/func_model.sdc }
  default { error "unknown constraints $sdc" }
}
if {![file isfile $sdc_file]} {
  error "$sdc_file is missing"
}
read_sdc $sdc_file
set_clock_uncertainty 0 [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# The worst path of one kind through a port, as {port arrival, end arrival,
# slack, capture edge}. The port's own arrival is taken off, so its driver
# and budget drop out.
proc worst_path {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no path $args"
  }
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set last  [get_property [lindex $points end] arrival]
  set clock [get_property $path endpoint_clock]
  return [list $first $last [get_property $path slack] $clock]
}

proc port_figures {port} {
  set figures {}
  if {[get_property [get_ports $port] direction] eq "input"} {
    lassign [worst_path -from [get_ports $port] -path_delay max] first last slack clock
    lappend figures setup [expr {[get_property $clock period] - $first - $slack}] [get_name $clock]
    lassign [worst_path -from [get_ports $port] -path_delay min] first last slack clock
    lappend figures hold [expr {$first - $slack}] [get_name $clock]
  } else {
    lassign [worst_path -to [get_ports $port] -path_delay max] first last slack clock
    lappend figures clock_max $last [get_name $clock]
    lassign [worst_path -to [get_ports $port] -path_delay min] first last slack clock
    lappend figures clock_min $last [get_name $clock]
  }
  return $figures
}

set derated [dict create]
foreach port $ports {
  dict set derated $port [port_figures $port]
}
set_timing_derate -early 1.0
set_timing_derate -late  1.0

set report [open $work/ports_${corner}_$sdc.txt w]
puts $report [format "%-18s %-10s %-9s %10s %10s %10s" port kind clock derated plain load_pf]
foreach port $ports {
  set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]
  foreach {kind value clock} [dict get $derated $port] {plain_kind plain clock_name} [port_figures $port] {
    puts $report [format "%-18s %-10s %-9s %10.4f %10.4f %10.4f" $port $kind $clock $value $plain $load]
  }
}
close $report
puts "views_ports: wrote $work/ports_${corner}_$sdc.txt"
