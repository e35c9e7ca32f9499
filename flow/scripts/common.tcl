# ============================================================================
# common.tcl : technology, libraries and corners for every stage
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/eq_bank
}
file mkdir $::env(BUILD_DIR) $::env(BUILD_DIR)/reports

set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::macro_names  {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_corners slow fast

set ::corner_suffix(slow)    {slow_1p08V_125C  slow_1p08V_125C}
set ::corner_suffix(fast)    {fast_1p32V_m40C  fast_1p32V_m55C}

foreach corner {slow fast} {
  lassign $::corner_suffix($corner) cell_suffix macro_suffix
  read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_${cell_suffix}.lib
  foreach macro $::macro_names {
    read_liberty -corner $corner $::sram_dir/lib/${macro}_${macro_suffix}.lib
  }
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $::platform_dir/lef/sg13g2_tech.lef
read_lef $::platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::macro_names {
  read_lef $::sram_dir/lef/${macro}.lef
}

# ----------------------------------------------------------------------------
# Design loading
# ----------------------------------------------------------------------------
# read_db replaces the technology read above, so the layer RC is set after
# the design is loaded and never before.
if {![info exists ::env(SDC_FILE)]} {
  set ::env(SDC_FILE) flow/constraints/func.sdc
}

proc load_design {path} {
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_verilog $path
    link_design eq_bank
  }
  source $::platform_dir/setRC.tcl
  calibrate_wire_rc
  read_sdc $::env(SDC_FILE)

  # Repair buffers start at sg13g2_buf_2. Fanout trees of sg13g2_buf_1
  # drove 0.2 pF at slews of 1.0 to 1.4 ns after placement with the fitted
  # parasitics. The other cells are those that the platform keeps from
  # synthesis.
  set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------
# The platform's layer values put Metal5 at 0.086 fF/um and each via at
# 2 ohm. Fitted over the 40,821 routed nets of release run 3, sign-off's
# slow-corner extraction gives 0.18 to 0.22 fF/um on Metal2 to Metal5,
# 0.44 ohm/um and 20 ohm a via, and nets over 500 um average 0.22 fF/um
# and 1.0 ohm/um with their vias. Estimates below those figures left
# buf_1 drivers on 400 fF nets that sign-off failed, so every stage
# estimates with the fitted values, and the fast corner with sign-off's
# capacitance scale of 0.88 against 1.12. Clock nets above the leaves run
# on Metal4 and Metal5 with no detour: over the 3,647 clock nets of
# release run 18, sign-off's extraction gives them 0.155 fF/um and
# 0.44 ohm/um with 20 ohm a via. The clock wire values below put the mean
# arrival error of every kind of tree pin within 0.013 ns of sign-off's
# (the clock tree record, section on the estimate), against 0.13 to
# 0.15 ns late with 0.7 ohm/um and 0.195 fF/um.
set ::layer_capacitance {Metal2 1.76e-4 Metal3 2.25e-4 Metal4 2.20e-4 Metal5 2.24e-4}
set ::corner_capacitance_scale {slow 1.0 fast 0.7857}

proc calibrate_wire_rc {} {
  foreach corner {slow fast} {
    set scale [dict get $::corner_capacitance_scale $corner]
    dict for {layer capacitance} $::layer_capacitance {
      set_layer_rc -corner $corner -layer $layer -resistance 4.4e-4 \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance 2.0e-2
    }
    set_wire_rc -corner $corner -signal -resistance 1.0e-3 -capacitance [expr {2.2e-4 * $scale}]
    set_wire_rc -corner $corner -clock  -resistance 5.5e-4 -capacitance [expr {1.55e-4 * $scale}]
  }
}

# ----------------------------------------------------------------------------
# Scan registers
# ----------------------------------------------------------------------------
# The clock port that reaches a register's CLK pin, traced back through
# clock gates and buffers.
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
