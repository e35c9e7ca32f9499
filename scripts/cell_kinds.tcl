# ============================================================================
# cell_kinds.tcl : cells of a layout database counted by kind
# ============================================================================
# openroad -exit -no_init scripts/cell_kinds.tcl, with CELL_DATABASE set.
read_db $::env(CELL_DATABASE)
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set counts [dict create]
foreach kind {logic clock_buffers clock_delay_cells clock_gates hold_buffers
              repair_buffers port_buffers tie_cells antenna_diodes macros physical} {
  dict set counts $kind 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  set name   [$inst getName]
  set net    [output_net $inst]
  set clock  [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[regexp {^sg13g2_(fill|decap)} $cell] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set kind physical
  } elseif {$cell eq "sg13g2_antennanp"} {
    set kind antenna_diodes
  } elseif {[string match sg13g2_tie* $cell]} {
    set kind tie_cells
  } elseif {[string match sg13g2_*lgcp* $cell]} {
    set kind clock_gates
  } elseif {$clock && [string match sg13g2_dlygate* $cell]} {
    set kind clock_delay_cells
  } elseif {$clock} {
    set kind clock_buffers
  } elseif {[string match hold* $name]} {
    set kind hold_buffers
  } elseif {[regexp {^(input|output|port)[0-9_]} $name]} {
    set kind port_buffers
  } elseif {[regexp {^(fanout|wire|rebuffer|max_cap|max_length|split|load_slew)} $name] &&
            [regexp {^sg13g2_(buf|dlygate|inv)} $cell]} {
    set kind repair_buffers
  } else {
    set kind logic
  }
  dict incr counts $kind
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set total 0
puts [format "%-20s %8s" kind cells]
dict for {kind count} $counts {
  puts [format "%-20s %8d" $kind $count]
  if {$kind ni {physical macros}} {
    incr total $count
  }
}
puts [format "%-20s %8d" "cells (no fill, tap, macro)" $total]
if {$total == 0} {
  puts "CELLS FAIL: no cell counted in $::env(CELL_DATABASE)"
  exit 1
}
