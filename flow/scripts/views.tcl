# ============================================================================
# views.tcl : abstract, netlists, timing models and constraints for hand-off
# ============================================================================
# VIEW names the session: abstract, liberty (one corner, VIEW_CORNER) or
# constraints. Each timing model is written in a session of its own with
# that corner alone loaded, because with both loaded the fast model takes
# the slow clock-to-output and hides hold at the chip level.
set build    $::env(BUILD_DIR)
set views    $build/views
set work     $build/views_work
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set stage    [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "11_eco"}]
file mkdir $views $work

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set view $::env(VIEW)
if {$view ni {abstract liberty constraints}} {
  error "unknown view $view"
}
set corner [expr {$view eq "liberty" ? $::env(VIEW_CORNER) : "slow"}]
switch -- $corner {
  slow    { lassign {slow_1p08V_125C slow_1p08V_125C} cell_suffix macro_suffix }
  fast    { lassign {fast_1p32V_m40C fast_1p32V_m55C} cell_suffix macro_suffix }
  default { error "unknown corner $corner" }
}
if {$view ne "abstract"} {
  read_liberty $platform/lib/sg13g2_stdcell_${cell_suffix}.lib
  foreach macro $macros {
    read_liberty $sram/lib/${macro}_${macro_suffix}.lib
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/${macro}.lef
}
read_db $build/$stage.odb

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
# The abstract covers each occupied layer whole. Signals and the grid use
# Metal1 to TopMetal1 only, so TopMetal2 stays free for the chip.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/eq_bank.lef

  # Fill, decap and antenna diodes carry no logic, so the logical netlist
  # leaves them out and the physical one, with supplies, keeps them.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/eq_bank.v
  write_verilog -include_pwr_gnd $views/eq_bank_physical.v
  exit
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The corner's SPEF is the flow's own, with the corner's capacitance scale.
read_spef $build/$stage.$corner.spef
set ::clock_tree_built 1

# The shift mode has no final SDC from the flow, so it is written here, with
# every port budget tied to the register pin that the layout gave it.
if {$view eq "constraints"} {
  read_sdc flow/constraints/shift.sdc
  write_sdc $views/eq_bank_shift.sdc
  exit
}

# The model is written in mode func, from the constraints without their
# input drivers, since write_timing_model counts a driver's delay into every
# arc of its port and the chip times its own drivers.
set ::env(TEST_PINS_HELD) 1
set source [open flow/constraints/func.sdc]
set model_sdc [open $work/func_model.sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc
read_sdc $work/func_model.sdc

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model counts from the clock pins, so source latency is zero.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name eq_bank_$corner -cell_name eq_bank $views/eq_bank_$corner.lib
