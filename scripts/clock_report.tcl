# ============================================================================
# clock_report.tcl : clock arrival at port registers and macros, one corner
# ============================================================================
# openroad -exit -no_init scripts/clock_report.tcl, with CLOCK_DATABASE,
# CLOCK_CORNER (slow or fast) and CLOCK_REPORT set, and CLOCK_SPEF where the
# layout has been extracted. One corner is loaded a session, so that every
# arrival is that corner's own.
set corner   $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Planned lead of the tap macro clock over the read registers, and the macro
# limit of the timing rules (3 % of the period or 500 ps).
set planned_lead 0.8
set macro_share  0.03
set macro_floor  0.5

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
array set suffixes {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign $suffixes($corner) cell_suffix macro_suffix
read_liberty $platform/lib/sg13g2_stdcell_${cell_suffix}.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_${macro_suffix}.lib
}
read_db $::env(CLOCK_DATABASE)
source $platform/setRC.tcl

set ::clock_tree_built 1
set ::env(TEST_PINS_HELD) 1
read_sdc flow/constraints/func.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set report [open $::env(CLOCK_REPORT) w]
set failed 0

proc say {line} {
  puts $line
  puts $::report $line
}

proc exception {line} {
  say "EXCEPTION: $line"
  set ::failed 1
}

# A clock port that still drives more sinks than the fanout limit has no tree.
foreach port {core_clk ring_clk} {
  set loads [llength [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]]
  if {$loads > 8} {
    say "CLOCK FAIL: $port drives $loads pins directly, so the database has no clock tree"
    close $report
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Groups of clock pins
# ----------------------------------------------------------------------------
proc register_clocks {pins} {
  set clocks {}
  foreach pin $pins {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $candidate is_register_clock]} {
        lappend clocks $candidate
      }
    }
  }
  return [lsort -unique $clocks]
}

proc input_registers {ports} {
  return [register_clocks [get_fanout -from [get_ports $ports] -endpoints_only -flat]]
}

proc output_registers {ports} {
  return [register_clocks [get_fanin -to [get_ports $ports] -startpoints_only -flat]]
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  set centre [mean $values]
  return [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $centre)}}]]
}

proc group_line {name values} {
  say [format "%-24s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [spread $values]]
}

set core_ports_in  {sample_valid sample_call* sample_i* sample_q* symbol_ready}
set core_ports_out {sample_ready timing_valid timing_call* timing_step* symbol_valid symbol_call* symbol_i* symbol_q*}
set ring_ports_in  {ring_in_valid ring_in_data*}
set ring_ports_out {ring_out_valid ring_out_data*}

set port_registers(core_clk) [lsort -unique [concat [input_registers $core_ports_in] [output_registers $core_ports_out]]]
set port_registers(ring_clk) [lsort -unique [concat [input_registers $ring_ports_in] [output_registers $ring_ports_out]]]

set tap_macros   [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist"]
set state_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
if {[llength $tap_macros] != 6 || [llength $state_macros] != 2} {
  exception "expected 6 tap and 2 state macros, found [llength $tap_macros] and [llength $state_macros]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
say "corner $corner, database $::env(CLOCK_DATABASE), parasitics from $parasitics"
say ""
say [format "%-24s %6s %8s %8s %8s %8s" "clock pins (ns)" count min mean max spread]

foreach clock {core_clk ring_clk} {
  if {[llength $port_registers($clock)] == 0} {
    exception "no port registers found on $clock"
    continue
  }
  group_line "$clock port registers" [arrivals $port_registers($clock)]
}

set tap_clocks {}
foreach macro $tap_macros {
  lappend tap_clocks [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
}
set state_clocks {}
foreach macro $state_macros {
  lappend state_clocks [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
}
group_line "tap macros" [arrivals $tap_clocks]
group_line "state macros" [arrivals $state_clocks]

# Tap macros must arrive together, within the macro limit of their mean.
set period [get_property [get_clocks core_clk] period]
set macro_limit [expr {max($macro_share * $period, $macro_floor)}]
if {[spread [arrivals $tap_clocks]] > $macro_limit} {
  exception [format "tap macro clocks spread %.3f ns from their mean, limit %.3f ns" \
    [spread [arrivals $tap_clocks]] $macro_limit]
}

# Each tap macro's clock leads the registers that take its read data. The
# plan's 0.8 ns is a slow-corner figure, so it binds there, within the macro
# limit, and the fast corner is reported only.
say ""
say [format "%-56s %8s %8s %8s" "tap macro lead over its read registers (ns)" macro registers lead]
foreach macro $tap_macros clock $tap_clocks {
  set readers [register_clocks [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] \
    -endpoints_only -flat]]
  if {[llength $readers] == 0} {
    exception "[get_full_name $macro] feeds no register"
    continue
  }
  set macro_arrival [lindex [arrivals [list $clock]] 0]
  set reader_arrival [mean [arrivals $readers]]
  set lead [expr {$reader_arrival - $macro_arrival}]
  say [format "%-56s %8.3f %8.3f %8.3f" [get_full_name $macro] $macro_arrival $reader_arrival $lead]
  if {$corner eq "slow" && abs($lead - $planned_lead) > $macro_limit} {
    exception [format "%s leads its read registers by %.3f ns, planned %.1f +/- %.3f ns" \
      [get_full_name $macro] $lead $planned_lead $macro_limit]
  }
}

# Every core_clk register by unit, gated or not, macros aside. The spread
# is reported, not judged: the sign-off clocks check judges port registers.
say ""
say [format "%-24s %6s %8s %8s %8s %8s" "core_clk registers (ns)" count min mean max spread]
set unit_arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne "core_clk"} {
    continue
  }
  set name [get_full_name $pin]
  set unit [lindex [split $name .] 0]
  if {[string match {g_lane*} $unit]} {
    set unit "[lindex [split $name .] 0].[lindex [split $name .] 1]"
  } elseif {![string match u_* $unit]} {
    set unit other
  }
  dict lappend unit_arrivals $unit [get_property $pin arrival_max_rise]
}
if {[dict size $unit_arrivals] == 0} {
  exception "no core_clk register clock pins found"
}
set all_arrivals {}
foreach unit [lsort [dict keys $unit_arrivals]] {
  group_line $unit [dict get $unit_arrivals $unit]
  lappend all_arrivals {*}[dict get $unit_arrivals $unit]
}
group_line "all registers" $all_arrivals

say ""
say "Port register spreads are judged by the sign-off clocks check and are given here for reference."

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area  0.0
set fill_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
say ""
say [format "%-24s %12.1f um2" "cell area" $cell_area]
say [format "%-24s %12.1f um2" "macro area" $macro_area]
say [format "%-24s %12.1f um2" "fill and decap area" $fill_area]
say [format "%-24s %12.1f um2" "core area" $core_area]
say [format "%-24s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

say ""
say [expr {$failed ? "CLOCK FAIL" : "CLOCK PASS"}]
close $report
exit $failed
