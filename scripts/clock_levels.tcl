# ============================================================================
# clock_levels.tcl : stage delays and slews of the designed tree
# ============================================================================
# openroad -exit -no_init scripts/clock_levels.tcl, with LEVELS_DATABASE set;
# placement estimates with the flow's wire values, both corners loaded.
source flow/scripts/common.tcl
if {![info exists ::env(LEVELS_DATABASE)] || ![file exists $::env(LEVELS_DATABASE)]} {
  puts "LEVELS FAIL: no database in LEVELS_DATABASE"
  exit 1
}
load_design $::env(LEVELS_DATABASE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_value {name property} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $name"
  }
  return [get_property $pin $property]
}

proc clock_port_of_cell {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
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
  }
  return ""
}

# Stage of each cell
set stages [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set clock  [expr {[string match clock_ring_* $name] ? "ring" : "core"}]
  if {[regexp {^clock_(core|ring)_trunk_\d+(_twin\d*)?$} $name]} {
    set stage trunk
  } elseif {[regexp {^clock_(core|ring)_l(\d+)_\d+_\d+(_pad\d+|_twin\d*)?$} $name -> clock level pad]} {
    set stage [expr {[string match _pad* $pad] ? "level $level pad" : "level $level"}]
  } elseif {[string match clock_early_* $name]} {
    set stage "macro branch"
  } elseif {[regexp {_root$} $name]} {
    set stage "gate root"
  } elseif {[regexp {_leaf\d+$} $name]} {
    set stage leaf
  } elseif {[string match sg13g2_slgcp* $master]} {
    set stage gate
  } else {
    continue
  }
  if {$stage in {gate "gate root" leaf}} {
    set clock [expr {[clock_port_of_cell $inst] eq "ring_clk" ? "ring" : "core"}]
  }
  if {[string match sg13g2_slgcp* $master]} {
    lassign {CLK GCLK} input output
  } else {
    lassign {A X} input output
  }
  set in  [pin_value "$name/$input" arrival_max_rise]
  set out [pin_value "$name/$output" arrival_max_rise]
  dict lappend stages "$clock|$stage" [list [expr {$out - $in}] $out \
    [pin_value "$name/$input" slew_max_rise] [pin_value "$name/$output" slew_max_rise] $master]
}

# Report
puts [format "%-5s %-14s %6s %15s %15s %8s %8s  %s" clock stage cells delay output "in slew" "out slew" cells]
foreach key [lsort [dict keys $stages]] {
  lassign [split $key |] clock stage
  set rows [dict get $stages $key]
  set delays [lmap row $rows {lindex $row 0}]
  set outs   [lmap row $rows {lindex $row 1}]
  set masters [dict create]
  foreach row $rows {
    dict incr masters [string map {sg13g2_ {}} [lindex $row 4]]
  }
  puts [format "%-5s %-14s %6d %7.3f-%7.3f %7.3f-%7.3f %8.3f %8.3f  %s" $clock $stage [llength $rows] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
    [tcl::mathfunc::min {*}$outs] [tcl::mathfunc::max {*}$outs] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]] $masters]
}
