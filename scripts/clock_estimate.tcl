# ============================================================================
# clock_estimate.tcl : tree-stage clock parasitics against sign-off extraction
# ============================================================================
# openroad -exit -no_init scripts/clock_estimate.tcl from the repository root,
# with CLOCK_ESTIMATE_DATABASE (tree stage), CLOCK_SIGNOFF_DATABASE,
# CLOCK_SIGNOFF_SPEF, CLOCK_CORNER (slow, typical or fast) and
# CLOCK_ESTIMATE_DIR set. CLOCK_WIRE_RC ("kohm/um pF/um") replaces the clock
# wire values of the estimate. Each side is timed in a session of its own,
# so that every figure is that corner's own.

set sides {estimate signoff}
set inputs {
  CLOCK_ESTIMATE_DATABASE file
  CLOCK_SIGNOFF_DATABASE  file
  CLOCK_SIGNOFF_SPEF      file
  CLOCK_CORNER            value
  CLOCK_ESTIMATE_DIR      value
}

proc fail {message} {
  puts "CLOCK ESTIMATE FAIL: $message"
  exit 1
}

foreach {name kind} $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {$kind eq "file" && ![file readable $::env($name)]} {
    fail "$name names $::env($name), which cannot be read"
  }
}

set corner $::env(CLOCK_CORNER)
set output $::env(CLOCK_ESTIMATE_DIR)
array set suffixes {
  slow    {slow_1p08V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C   typ_1p20V_25C}
  fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists suffixes($corner)]} {
  fail "unknown corner $corner"
}
if {![file readable flow/constraints/func.sdc]} {
  fail "flow/constraints/func.sdc not found, run from the repository root"
}

# ----------------------------------------------------------------------------
# Both sides
# ----------------------------------------------------------------------------
# Without CLOCK_ESTIMATE_SIDE this session starts one session a side, waits
# for both and compares their tables.
if {![info exists ::env(CLOCK_ESTIMATE_SIDE)]} {
  file mkdir $output
  set sessions {}
  foreach side $sides {
    set ::env(CLOCK_ESTIMATE_SIDE) $side
    set log $output/$side.log
    lappend sessions $side $log [open "|openroad -threads 2 -exit -no_init -no_splash [info script] >& $log" w]
  }
  unset ::env(CLOCK_ESTIMATE_SIDE)
  set broken {}
  foreach {side log session} $sessions {
    if {[catch {close $session}]} {
      lappend broken "$side session failed, see $log"
    }
  }
  if {[llength $broken] > 0} {
    fail [join $broken "; "]
  }

  # Pin tables
  proc read_table {path} {
    set rows [dict create]
    set handle [open $path r]
    gets $handle
    while {[gets $handle line] >= 0} {
      dict set rows [lindex [split $line \t] 0] [split $line \t]
    }
    close $handle
    return $rows
  }
  foreach side $sides {
    set pins($side) [read_table $output/pins_$side.tsv]
  }
  if {[dict size $pins(estimate)] == 0 || [dict size $pins(signoff)] == 0} {
    fail "no clock tree pin found on one side"
  }

  set table [open $output/pins.tsv w]
  puts $table [join {pin kind net estimate_slew signoff_slew slew_error estimate_arrival signoff_arrival arrival_error} \t]
  set missing {}
  set errors [dict create]
  dict for {pin row} $pins(estimate) {
    if {![dict exists $pins(signoff) $pin]} {
      lappend missing $pin
      continue
    }
    lassign $row - kind net - estimate_slew estimate_arrival
    lassign [dict get $pins(signoff) $pin] - - - - signoff_slew signoff_arrival
    set slew_error    [expr {$signoff_slew - $estimate_slew}]
    set arrival_error [expr {$signoff_arrival - $estimate_arrival}]
    dict lappend errors $kind [list $pin $estimate_slew $signoff_slew $slew_error \
      $estimate_arrival $signoff_arrival $arrival_error]
    puts $table [join [list $pin $kind $net \
      [format %.4f $estimate_slew] [format %.4f $signoff_slew] [format %.4f $slew_error] \
      [format %.4f $estimate_arrival] [format %.4f $signoff_arrival] [format %.4f $arrival_error]] \t]
  }
  close $table
  foreach pin [dict keys $pins(signoff)] {
    if {![dict exists $pins(estimate) $pin]} {
      lappend missing $pin
    }
  }

  # Summary by net kind
  set summary [open $output/summary.txt w]
  proc say {line} {
    puts $line
    puts $::summary $line
  }
  say "corner $corner, estimate $::env(CLOCK_ESTIMATE_DATABASE), sign-off $::env(CLOCK_SIGNOFF_DATABASE) with $::env(CLOCK_SIGNOFF_SPEF)"
  if {[info exists ::env(CLOCK_WIRE_RC)] && $::env(CLOCK_WIRE_RC) ne ""} {
    say "clock wire values of the estimate: $::env(CLOCK_WIRE_RC) (kohm/um pF/um)"
  }
  say "pins compared [llength [concat {*}[dict values $errors]]], pins on one side only [llength $missing]"
  say ""
  say "error is sign-off minus estimate (ns)"
  say [format "%-18s %5s  %7s %7s %7s  %-48s  %7s %7s %7s  %s" kind pins \
    "slew" least largest "worst slew pin" "arrival" least largest "worst arrival pin"]
  proc largest_magnitude {rows index} {
    set worst [lindex $rows 0]
    foreach row $rows {
      if {abs([lindex $row $index]) > abs([lindex $worst $index])} {
        set worst $row
      }
    }
    return [lindex $worst 0]
  }
  set kinds {trunk/arm last-level-arm macro-delay macro-branch gate-to-root root-to-leaf leaf-to-register other}
  foreach kind $kinds {
    if {![dict exists $errors $kind]} {
      continue
    }
    set rows [dict get $errors $kind]
    set slew_errors    [lmap row $rows {lindex $row 3}]
    set arrival_errors [lmap row $rows {lindex $row 6}]
    set slew_worst    [largest_magnitude $rows 3]
    set arrival_worst [largest_magnitude $rows 6]
    say [format "%-18s %5d  %7.3f %7.3f %7.3f  %-48s  %7.3f %7.3f %7.3f  %s" $kind [llength $rows] \
      [expr {[tcl::mathop::+ {*}$slew_errors] / [llength $rows]}] \
      [tcl::mathfunc::min {*}$slew_errors] [tcl::mathfunc::max {*}$slew_errors] $slew_worst \
      [expr {[tcl::mathop::+ {*}$arrival_errors] / [llength $rows]}] \
      [tcl::mathfunc::min {*}$arrival_errors] [tcl::mathfunc::max {*}$arrival_errors] $arrival_worst]
  }
  say "(columns: mean, least and largest error; the worst pin has the largest magnitude)"

  # Pins over the slew target at sign-off
  say ""
  say [format "%-64s %-16s %9s %9s" "pins over 0.150 ns sign-off slew" kind estimate signoff]
  set over {}
  dict for {kind rows} $errors {
    foreach row $rows {
      if {[lindex $row 2] > 0.150} {
        lappend over [concat $kind $row]
      }
    }
  }
  foreach row [lsort -real -decreasing -index 3 $over] {
    lassign $row kind pin estimate_slew signoff_slew
    say [format "%-64s %-16s %9.3f %9.3f" $pin $kind $estimate_slew $signoff_slew]
  }
  say "pins over: [llength $over]"

  # Tap macro leads
  foreach side $sides {
    set macros($side) [read_table $output/macros_$side.tsv]
  }
  say ""
  say [format "%-48s %4s %8s %8s %8s  %8s %8s %8s  %8s" "tap macro (ns)" regs \
    "est clk" "est regs" "est lead" "so clk" "so regs" "so lead" "lead err"]
  dict for {macro row} $macros(estimate) {
    lassign $row - count estimate_clock estimate_registers
    lassign [dict get $macros(signoff) $macro] - signoff_count signoff_clock signoff_registers
    if {$count != $signoff_count} {
      say "  read register count differs: $count in the estimate, $signoff_count at sign-off"
    }
    set estimate_lead [expr {$estimate_registers - $estimate_clock}]
    set signoff_lead  [expr {$signoff_registers - $signoff_clock}]
    say [format "%-48s %4d %8.3f %8.3f %8.3f  %8.3f %8.3f %8.3f  %8.3f" $macro $count \
      $estimate_clock $estimate_registers $estimate_lead $signoff_clock $signoff_registers $signoff_lead \
      [expr {$signoff_lead - $estimate_lead}]]
  }
  close $summary

  # Net lengths and fitted wire values
  if {[catch {exec python3 [file dirname [info script]]/clock_estimate.py $output \
      $::env(CLOCK_SIGNOFF_SPEF) > $output/nets.txt} message]} {
    fail "net comparison failed: $message"
  }

  if {[llength $missing] > 0} {
    fail "[llength $missing] tree pins on one side only, first [lindex [lsort $missing] 0]"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# One side
# ----------------------------------------------------------------------------
set side     $::env(CLOCK_ESTIMATE_SIDE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

lassign $suffixes($corner) cell_suffix macro_suffix
read_liberty $platform/lib/sg13g2_stdcell_${cell_suffix}.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_${macro_suffix}.lib
}
if {$side eq "estimate"} {
  read_db $::env(CLOCK_ESTIMATE_DATABASE)
} else {
  read_db $::env(CLOCK_SIGNOFF_DATABASE)
}
source $platform/setRC.tcl

set ::clock_tree_built 1
set ::env(TEST_PINS_HELD) 1
read_sdc flow/constraints/func.sdc

# The tree stage's wire values; the clock wire's are read from
# flow/scripts/common.tcl, the layer values are copied from it. The
# typical corner takes sign-off's capacitance scale of 1.0 against 1.12.
set layer_capacitance {Metal2 1.76e-4 Metal3 2.25e-4 Metal4 2.20e-4 Metal5 2.24e-4}
set capacitance_scale [dict get {slow 1.0 typical 0.8929 fast 0.7857} $corner]
set common [open flow/scripts/common.tcl r]
set common_text [read $common]
close $common
if {![regexp {set_wire_rc -corner \$corner -clock\s+-resistance (\S+) -capacitance \[expr \{(\S+) \* \$scale\}\]} \
    $common_text -> clock_resistance clock_capacitance]} {
  fail "no clock wire values found in flow/scripts/common.tcl"
}
if {[info exists ::env(CLOCK_WIRE_RC)] && $::env(CLOCK_WIRE_RC) ne ""} {
  lassign $::env(CLOCK_WIRE_RC) clock_resistance clock_capacitance
}
if {$side eq "estimate"} {
  dict for {layer capacitance} $layer_capacitance {
    set_layer_rc -layer $layer -resistance 4.4e-4 -capacitance [expr {$capacitance * $capacitance_scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0e-2
  }
  set_wire_rc -signal -resistance 1.0e-3 -capacitance [expr {2.2e-4 * $capacitance_scale}]
  set_wire_rc -clock -resistance $clock_resistance -capacitance [expr {$clock_capacitance * $capacitance_scale}]
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SIGNOFF_SPEF)
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------------
# The networks are walked from the clock ports through buffers, delay cells
# and clock gates. Each net's kind follows from its driver's name and, for
# the arms, from whether its loads are gates.
proc net_kind {net} {
  set driver ""
  set gate_loads 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gate_loads
    }
  }
  if {$driver eq ""} {
    return [expr {$gate_loads > 0 ? "last-level-arm" : "trunk/arm"}]
  }
  set name [$driver getName]
  if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
    return gate-to-root
  } elseif {[regexp {^clock_[a-z]+_(trunk|l[0-9]+)_} $name]} {
    return [expr {$gate_loads > 0 ? "last-level-arm" : "trunk/arm"}]
  } elseif {[regexp {^clock_early_.*_d[0-9]+$} $name]} {
    return macro-delay
  } elseif {[string match clock_early_* $name]} {
    return macro-branch
  } elseif {[string match *_root $name]} {
    return root-to-leaf
  } elseif {[regexp {_leaf[0-9]+$} $name]} {
    return leaf-to-register
  }
  return other
}

proc tree_pins {} {
  set block [ord::get_db_block]
  set pins {}
  set nets {}
  set visited [dict create]
  set frontier {}
  foreach port {core_clk ring_clk} {
    lappend frontier [[$block findBTerm $port] getNet]
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      set kind [net_kind $net]
      lappend nets [list $net $kind]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set port   [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf_|dlygate)} $master] && $port eq "A"} {
          set output [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_slgcp* $master] && $port eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
        } elseif {[string match RM_IHPSG13_* $master] && $port eq "A_CLK"
                  || [string match sg13g2_*df* $master] && $port eq "CLK"} {
          set output NULL
        } else {
          continue
        }
        lappend pins [list "[$inst getName]/$port" $kind [$net getName]]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return [list $pins $nets]
}

lassign [tree_pins] pins nets
if {[llength $pins] == 0} {
  fail "no clock tree pin found in [ord::get_db_block]"
}

set table [open $output/pins_$side.tsv w]
puts $table [join {pin kind net cell slew arrival slew_fall} \t]
foreach entry $pins {
  lassign $entry name kind net
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no timing pin for $name"
  }
  puts $table [join [list $name $kind $net [get_property [get_cells -of_objects $pin] ref_name] \
    [format %.5f [get_property $pin slew_max_rise]] [format %.5f [get_property $pin arrival_max_rise]] \
    [format %.5f [get_property $pin slew_max_fall]]] \t]
}
close $table
puts "$side: [llength $pins] tree pins on [llength $nets] nets"

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------
# Wire capacitance as timed, pin spread, and for routed nets the length on
# each layer and the cuts on each via layer.
proc routed_wire {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set last ""
  set layer ""
  while {1} {
    set step [odb::dbWireDecoder_next $decoder]
    if {$step == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[odb::dbWireDecoder_getLayer $decoder] getName]
      set last ""
    } elseif {$step in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [odb::dbWireDecoder_getPoint $decoder] x y
      if {$last ne ""} {
        lassign $last last_x last_y
        dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last [list $x $y]
    } elseif {$step == $::odb::dbWireDecoder_TECH_VIA} {
      dict incr lengths [lindex [split [[odb::dbWireDecoder_getTechVia $decoder] getName] _] 0]
      set layer [[odb::dbWireDecoder_getLayer $decoder] getName]
    } elseif {$step == $::odb::dbWireDecoder_VIA} {
      dict incr lengths [lindex [split [[odb::dbWireDecoder_getVia $decoder] getName] _] 0]
      set layer [[odb::dbWireDecoder_getLayer $decoder] getName]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $lengths
}

set table [open $output/nets_$side.tsv w]
puts $table [join {net kind driver loads hpwl_um wire_cap_pf estimate_um routed} \t]
set corner_object [sta::cmd_scene]
foreach entry $nets {
  lassign $entry net kind
  set driver port
  set x_values {}
  set y_values {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend x_values $x
    lappend y_values $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend x_values [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend y_values [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set hpwl [expr {double([tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]
                       + [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]) / $dbu}]
  set sta_net [sta::find_net [$net getName]]
  set wire_cap [$sta_net wire_capacitance $corner_object max]
  set routed {}
  dict for {layer value} [routed_wire $net] {
    if {[string match Metal* $layer] || [string match TopMetal* $layer]} {
      set value [format %.1f [expr {double($value) / $dbu}]]
    }
    lappend routed "$layer=$value"
  }
  # Placement estimates charge the clock value on every micron of the tree.
  set estimate_length [expr {$wire_cap * 1e12 / ($clock_capacitance * $capacitance_scale)}]
  set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  puts $table [join [list [$net getName] $kind $driver $loads [format %.1f $hpwl] \
    [format %.6f [expr {$wire_cap * 1e12}]] [format %.1f $estimate_length] [join $routed ,]] \t]
}
close $table

# ----------------------------------------------------------------------------
# Tap macros
# ----------------------------------------------------------------------------
# Read registers as the tree stage finds them: flops whose D pins a data
# output reaches directly or through one buffer.
proc read_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* $master]} {
        lappend found $inst
      } elseif {[$load isInputSignal] && [string match sg13g2_buf_* $master]} {
        foreach next [[[$inst findITerm X] getNet] getITerms] {
          if {[[$next getMTerm] getName] eq "D"} {
            lappend found [$next getInst]
          }
        }
      }
    }
  }
  return $found
}

set table [open $output/macros_$side.tsv w]
puts $table [join {macro registers clock_arrival register_arrival} \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    continue
  }
  set registers [read_registers $inst]
  if {[llength $registers] == 0} {
    fail "no read registers found at [$inst getName]"
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property [sta::find_pin "[$register getName]/CLK"] arrival_max_rise]}]
  }
  puts $table [join [list [$inst getName] [llength $registers] \
    [format %.5f [get_property [sta::find_pin "[$inst getName]/A_CLK"] arrival_max_rise]] \
    [format %.5f [expr {$sum / [llength $registers]}]]] \t]
}
close $table
exit 0
