# ============================================================================
# clock_report.tcl : clock arrival, spread, slew and layers at one corner
# ============================================================================
# openroad -exit -no_init scripts/clock_report.tcl, with CLOCK_DATABASE,
# CLOCK_CORNER (slow, typical or fast), CLOCK_REPORT and CLOCK_SPEF (the
# sign-off run's extraction of that corner) set. One corner is loaded a
# session, so that every arrival is that corner's own.

# Targets of the designed tree (ns). Slew binds at every corner, the rest
# at the slow corner only.
set max_spread     0.5
set max_latest     2.5
set max_slew       0.150
set planned_lead   0.8
set lead_tolerance 0.1
set judged_corner  slow

set corner   $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
array set suffixes {
  slow    {slow_1p08V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C   typ_1p20V_25C}
  fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists suffixes($corner)]} {
  puts "CLOCK FAIL: unknown corner $corner"
  exit 1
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
# CLOCK_PARASITICS=signoff (the default) judges on CLOCK_SPEF, the sign-off
# run's extraction, and fails without it. CLOCK_PARASITICS=estimate is the
# tree-stage mode: the placement estimate, for a tree that is not yet
# routed; its verdict is no sign-off judgement, and the report says so.
set mode [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "signoff"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$mode eq "signoff"} {
  if {$spef eq "" || ![file isfile $spef]} {
    puts "CLOCK FAIL: $corner: no sign-off extraction given (CLOCK_SPEF '$spef')"
    exit 1
  }
  read_spef $spef
  set parasitics $spef
} elseif {$mode eq "estimate"} {
  estimate_parasitics -placement
  set parasitics "placement estimate (tree-stage mode, no sign-off judgement)"
} else {
  puts "CLOCK FAIL: unknown CLOCK_PARASITICS $mode"
  exit 1
}

set report [open $::env(CLOCK_REPORT) w]
set failed 0
set judged [expr {$corner eq $judged_corner}]

proc say {line} {
  puts $line
  puts $::report $line
}

proc exception {line} {
  say "EXCEPTION: $line"
  set ::failed 1
}

# A clock port that still drives more sinks than the fanout limit has no tree.
set block [ord::get_db_block]
foreach port {core_clk ring_clk} {
  set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
  if {$loads > 8} {
    say "CLOCK FAIL: $port drives $loads pins directly, so the database has no clock tree"
    close $report
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
# Each clock network is walked from its port through buffers, inverters,
# delay cells and clock gates. A tree cell's depth is the number of tree
# cells between the port and its input, and an inverted cell input is
# timed on the fall that the clock's rising edge makes there.
proc walk_clock {clock} {
  set port_net [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
  set tree     {}
  set sinks    {}
  set others   {}
  set nets     {}
  set visited  [dict create]
  set frontier [list [list $port_net 0 0 $clock]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net depth inverted driver
      set name [get_full_name $net]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set tree_loads 0
      set sink_loads 0
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set kind [get_property $cell ref_name]
        set port [get_property $pin lib_pin_name]
        if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $kind] && $port eq "A"
            || [regexp {^sg13g2_s?lgcp_} $kind] && $port eq "CLK"} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          set output_inverted [expr {[string match sg13g2_inv_* $kind] ? !$inverted : $inverted}]
          lappend tree [list $pin $output $depth $inverted]
          incr tree_loads
          # A dummy load (clkload) leaves its output open.
          set output_net [get_nets -of_objects $output]
          if {$output_net ne "NULL"} {
            lappend next [list $output_net [expr {$depth + 1}] $output_inverted [get_full_name $output]]
          }
        } elseif {[string match RM_IHPSG13_* $kind]} {
          lappend sinks [list $pin macro $depth]
          incr sink_loads
        } elseif {[get_property $pin is_register_clock]} {
          lappend sinks [list $pin register $depth]
          incr sink_loads
        } elseif {$kind ne "sg13g2_antennanp"} {
          lappend others $pin
          incr sink_loads
        }
      }
      lappend nets [list $net $driver $tree_loads $sink_loads]
    }
    set frontier $next
  }
  return [list $tree $sinks $others $nets]
}

proc tree_arrival {pin inverted} {
  return [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

proc slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc lowest {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc highest {values} {
  return [tcl::mathfunc::max {*}$values]
}

proc group_line {name values} {
  say [format "%-30s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] \
    [lowest $values] [mean $values] [highest $values] [expr {[highest $values] - [lowest $values]}]]
}

# The unit of a register: the first level of its name, with the lane.
proc unit_of {pin} {
  set levels [split [get_full_name $pin] .]
  set unit [lindex $levels 0]
  if {[string match g_lane* $unit]} {
    return "$unit.[lindex $levels 1]"
  }
  if {[string match u_* $unit]} {
    return $unit
  }
  return other
}

set registers(core_clk) {}
set registers(ring_clk) {}
foreach clock {core_clk ring_clk} {
  lassign [walk_clock $clock] tree($clock) sinks($clock) others($clock) nets($clock)
  foreach sink $sinks($clock) {
    lassign $sink pin kind
    if {$kind eq "register"} {
      lappend registers($clock) $pin
    }
  }
  if {[llength $registers($clock)] == 0} {
    exception "no register clock pin found below $clock"
  }
}

# Every register and macro must hang on one of the two trees, or its clock
# is not measured here.
set on_tree [dict create]
foreach sink [concat $sinks(core_clk) $sinks(ring_clk)] {
  dict set on_tree [get_full_name [lindex $sink 0]] 1
}
set off_tree {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $on_tree [get_full_name $pin]]} {
    lappend off_tree [get_full_name $pin]
  }
}
if {[llength $off_tree] > 0} {
  exception "[llength $off_tree] register clock pins hang on neither tree, first [lindex [lsort $off_tree] 0]"
}

# ----------------------------------------------------------------------------
# Port registers and macros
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
set tap_clocks   [get_pins -of_objects $tap_macros -filter "lib_pin_name == A_CLK"]
set state_clocks [get_pins -of_objects $state_macros -filter "lib_pin_name == A_CLK"]

say "corner $corner, database $::env(CLOCK_DATABASE), parasitics from $parasitics"
say ""
say [format "%-30s %6s %8s %8s %8s %8s" "clock pins (ns)" count min mean max spread]
foreach clock {core_clk ring_clk} {
  if {[llength $port_registers($clock)] == 0} {
    exception "no port registers found on $clock"
    continue
  }
  group_line "$clock port registers" [arrivals $port_registers($clock)]
}
group_line "tap macros" [arrivals $tap_clocks]
group_line "state macros" [arrivals $state_clocks]
say "Port register spreads are judged by the sign-off clocks check and are given here for reference."

# Each tap macro's clock leads the registers that take its read data. The
# planned lead is a slow-corner figure, so other corners are reported only.
set leads {}
say ""
say [format "%-56s %8s %8s %8s" "tap macro lead over its read registers (ns)" macro registers lead]
foreach macro $tap_macros {
  set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
  set readers [register_clocks [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] \
    -endpoints_only -flat]]
  if {[llength $readers] == 0} {
    exception "[get_full_name $macro] feeds no register"
    continue
  }
  set macro_arrival [get_property $clock_pin arrival_max_rise]
  set reader_arrival [mean [arrivals $readers]]
  set lead [expr {$reader_arrival - $macro_arrival}]
  lappend leads [list [get_full_name $macro] $lead]
  say [format "%-56s %8.3f %8.3f %8.3f" [get_full_name $macro] $macro_arrival $reader_arrival $lead]
}

# The state macros' arrival is planned on their input budgets, so it is
# reported against the mean register arrival without a limit.
set core_mean [mean [arrivals $registers(core_clk)]]
say ""
say [format "%-56s %8s %8s %8s" "state macro lead over the core_clk register mean (ns)" macro registers lead]
foreach macro $state_macros {
  set macro_arrival [get_property [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"] arrival_max_rise]
  say [format "%-56s %8.3f %8.3f %8.3f" [get_full_name $macro] $macro_arrival $core_mean \
    [expr {$core_mean - $macro_arrival}]]
}

# ----------------------------------------------------------------------------
# Registers by unit
# ----------------------------------------------------------------------------
say ""
say [format "%-30s %6s %8s %8s %8s %8s" "register clocks by unit (ns)" count min mean max spread]
foreach clock {core_clk ring_clk} {
  set unit_arrivals [dict create]
  foreach pin $registers($clock) {
    dict lappend unit_arrivals [unit_of $pin] [get_property $pin arrival_max_rise]
  }
  foreach unit [lsort [dict keys $unit_arrivals]] {
    group_line "  $unit" [dict get $unit_arrivals $unit]
  }
  set register_arrivals($clock) [arrivals $registers($clock)]
  group_line "$clock registers" $register_arrivals($clock)
}

# ----------------------------------------------------------------------------
# Tree levels
# ----------------------------------------------------------------------------
say ""
say [format "%-16s %5s  %6s %8s %8s  %9s %8s %8s" "tree levels (ns)" depth cells min max registers min max]
foreach clock {core_clk ring_clk} {
  set level_cells [dict create]
  set level_registers [dict create]
  foreach cell $tree($clock) {
    lassign $cell input output depth inverted
    dict lappend level_cells $depth [tree_arrival $input $inverted]
  }
  foreach sink $sinks($clock) {
    lassign $sink pin kind depth
    if {$kind eq "register"} {
      dict lappend level_registers $depth [get_property $pin arrival_max_rise]
    }
  }
  set depths [lsort -integer -unique [concat [dict keys $level_cells] [dict keys $level_registers]]]
  foreach depth $depths {
    set cell_columns [format "%6s %8s %8s" - - -]
    set register_columns [format "%9s %8s %8s" - - -]
    if {[dict exists $level_cells $depth]} {
      set values [dict get $level_cells $depth]
      set cell_columns [format "%6d %8.3f %8.3f" [llength $values] [lowest $values] [highest $values]]
    }
    if {[dict exists $level_registers $depth]} {
      set values [dict get $level_registers $depth]
      set register_columns [format "%9d %8.3f %8.3f" [llength $values] [lowest $values] [highest $values]]
    }
    say [format "%-16s %5d  %s  %s" $clock $depth $cell_columns $register_columns]
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Every pin of both networks: each tree cell's clock input and output, and
# every sink. A gate's enable pins are data, not clock.
set slew_pins [dict create]
foreach clock {core_clk ring_clk} {
  foreach cell $tree($clock) {
    lassign $cell input output
    dict lappend slew_pins "tree cell inputs" $input
    dict lappend slew_pins "tree cell outputs" $output
  }
  foreach sink $sinks($clock) {
    lassign $sink pin kind
    dict lappend slew_pins "${kind} clock pins" $pin
  }
  if {[llength $others($clock)] > 0} {
    dict lappend slew_pins "other loads" {*}$others($clock)
  }
}

say ""
say [format "%-30s %6s %8s  %s" "clock slew (ns)" pins max "worst pin"]

# The ports' slew comes from the driver that the constraints assume, so it
# is given for reference, and the root's input is judged in its place.
foreach port {core_clk ring_clk} {
  say [format "%-30s %6d %8.3f  %s" "$port port, for reference" 1 [slew [get_ports $port]] $port]
}

set worst_slew 0.0
set over {}
set unclocked {}
foreach kind [dict keys $slew_pins] {
  set kind_worst 0.0
  set kind_pin ""
  foreach pin [dict get $slew_pins $kind] {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set value [slew $pin]
    if {$value > $kind_worst} {
      set kind_worst $value
      set kind_pin [get_full_name $pin]
    }
    if {$value > $max_slew} {
      lappend over [list [get_full_name $pin] $value]
    }
  }
  say [format "%-30s %6d %8.3f  %s" $kind [llength [dict get $slew_pins $kind]] $kind_worst $kind_pin]
  set worst_slew [expr {max($worst_slew, $kind_worst)}]
}
if {[llength $unclocked] > 0} {
  exception "no clock reaches [llength $unclocked] pins of the clock networks, first [lindex [lsort $unclocked] 0]"
}
set over [lsort -real -decreasing -index 1 $over]
foreach item [lrange $over 0 19] {
  say [format "  over the limit: %-60s %8.3f" {*}$item]
}

# ----------------------------------------------------------------------------
# Clock layers
# ----------------------------------------------------------------------------
# A net above the leaves drives tree cells alone, so the router keeps it to
# the clock layers, Metal4 and Metal5. Pin access at up to eight loads took
# at most 58 um below Metal4 in release run 18, while an arm or macro
# branch left on Metal2 and Metal3 runs for hundreds of micrometres, so
# the limit of 100 um lies between the two.
set max_low_wire 100.0

set tech        [ord::get_db_tech]
set dbu         [$tech getDbUnitsPerMicron]
set clock_level [[$tech findLayer Metal4] getRoutingLevel]
set layer_names {}
set low_layers  {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_names [$layer getName]
    if {[$layer getRoutingLevel] < $clock_level} {
      lappend low_layers [$layer getName]
    }
  }
}

set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}
set decoder [odb::dbWireDecoder]

# Path segments are summed along their centre lines, so that the end
# extensions and via pads do not count as wire. A via moves the path to
# the layer that the decoder gives after it.
proc wire_lengths {wire} {
  set lengths [dict create]
  foreach name $::layer_names {
    dict set lengths $name 0.0
  }
  set vias  0
  set layer ""
  set last  {}
  $::decoder begin $wire
  while 1 {
    set opcode [dict get $::opcodes [$::decoder next]]
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [[$::decoder getLayer] getName]
        set last  {}
      }
      POINT - POINT_EXT {
        set point [lrange [expr {$opcode eq "POINT" ? [$::decoder getPoint] : [$::decoder getPoint_ext]}] 0 1]
        if {[llength $last] == 2} {
          set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($::dbu)}]
          dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        }
        set last $point
      }
      VIA - TECH_VIA {
        set layer [[$::decoder getLayer] getName]
        incr vias
      }
      END_DECODE {
        break
      }
    }
  }
  return [list $lengths $vias]
}

proc low_length {lengths} {
  set total 0.0
  foreach name $::low_layers {
    set total [expr {$total + [dict get $lengths $name]}]
  }
  return $total
}

# Before detailed routing no signal net has a wire, and the table waits for
# the routed database.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

say ""
if {!$routed} {
  say "clock layers: not applicable, the database has no routed signal net"
} else {
  set header [format "%-22s %5s" "upper clock nets (um)" loads]
  foreach name $layer_names {
    append header [format " %9s" $name]
  }
  say "$header [format %5s vias]  net, driver"
  foreach clock {core_clk ring_clk} {
    set totals [dict create]
    foreach name $layer_names {
      dict set totals $name 0.0
    }
    set total_vias 0
    set upper      0
    set loads      0
    set worst_low  0.0
    set worst_net  ""
    set low_nets   {}
    set unrouted   {}
    foreach entry $nets($clock) {
      lassign $entry net driver tree_loads sink_loads
      if {$tree_loads == 0 || $sink_loads > 0} {
        continue
      }
      incr upper
      incr loads $tree_loads
      set name [get_full_name $net]
      set wire [[sta::sta_to_db_net $net] getWire]
      if {$wire eq "NULL"} {
        lappend unrouted $name
        say [format "%-22s %5d %s  %s, %s" $clock $tree_loads "no routed wire" $name $driver]
        continue
      }
      lassign [wire_lengths $wire] lengths vias
      set line [format "%-22s %5d" $clock $tree_loads]
      foreach layer $layer_names {
        append line [format " %9.1f" [dict get $lengths $layer]]
        dict set totals $layer [expr {[dict get $totals $layer] + [dict get $lengths $layer]}]
      }
      say "$line [format %5d $vias]  $name, $driver"
      incr total_vias $vias
      set low [low_length $lengths]
      if {$low > $worst_low || $worst_net eq ""} {
        set worst_low $low
        set worst_net $name
      }
      if {$low > $max_low_wire} {
        lappend low_nets [list $name $low]
      }
    }
    set line [format "%-22s %5d" "$clock total" $loads]
    foreach layer $layer_names {
      append line [format " %9.1f" [dict get $totals $layer]]
    }
    say "$line [format %5d $total_vias]  $upper upper nets"
    say [format "%-22s %.1f um on %s, limit %.1f um" "$clock below Metal4" $worst_low $worst_net $max_low_wire]
    if {$upper == 0} {
      exception "no upper clock net found below $clock"
    }
    if {[llength $low_nets] > 0} {
      set low_nets [lsort -real -decreasing -index 1 $low_nets]
      exception [format "%s upper net %s has %.1f um of wire below Metal4, limit %.1f um, nets over the limit %d" \
        $clock [lindex $low_nets 0 0] [lindex $low_nets 0 1] $max_low_wire [llength $low_nets]]
    }
    if {[llength $unrouted] > 0} {
      exception "$clock upper net [lindex [lsort $unrouted] 0] has no routed wire, nets without wire [llength $unrouted]"
    }
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set core_arrivals $register_arrivals(core_clk)
set ring_arrivals $register_arrivals(ring_clk)
set core_spread [expr {[highest $core_arrivals] - [lowest $core_arrivals]}]
set ring_spread [expr {[highest $ring_arrivals] - [lowest $ring_arrivals]}]
set core_latest [highest $core_arrivals]
set leads       [lsort -real -index 1 $leads]
set lead_low    [expr {$planned_lead - $lead_tolerance}]
set lead_high   [expr {$planned_lead + $lead_tolerance}]

# One row a target. A miss at a corner that binds is kept for an exception
# below the table.
set misses {}
proc judge {name value limit missed bound miss} {
  if {!$bound} {
    set result reported
  } elseif {$missed} {
    set result FAIL
    lappend ::misses $miss
  } else {
    set result pass
  }
  say [format "%-36s %8.3f %8.3f  %s" $name $value $limit $result]
}

say ""
say [format "%-36s %8s %8s  %s" "target (ns)" value limit result]
judge "core_clk register spread" $core_spread $max_spread [expr {$core_spread > $max_spread}] $judged \
  [format "core_clk register spread %.3f ns, limit %.3f ns" $core_spread $max_spread]
judge "core_clk latest register arrival" $core_latest $max_latest [expr {$core_latest > $max_latest}] $judged \
  [format "core_clk latest register arrival %.3f ns, limit %.3f ns" $core_latest $max_latest]
judge "ring_clk register spread" $ring_spread $max_spread [expr {$ring_spread > $max_spread}] $judged \
  [format "ring_clk register spread %.3f ns, limit %.3f ns" $ring_spread $max_spread]
set slew_miss ""
if {[llength $over] > 0} {
  set slew_miss [format "clock slew %.3f ns at %s, limit %.3f ns, pins over the limit %d" \
    [lindex $over 0 1] [lindex $over 0 0] $max_slew [llength $over]]
}
judge "clock slew" $worst_slew $max_slew [expr {[llength $over] > 0}] 1 $slew_miss
if {[llength $leads] > 0} {
  lassign [lindex $leads 0]   least_macro least_lead
  lassign [lindex $leads end] most_macro  most_lead
  judge "tap macro lead, least" $least_lead $lead_low [expr {$least_lead < $lead_low}] $judged \
    [format "tap macro lead %.3f ns at %s, planned %.1f +/- %.1f ns" $least_lead $least_macro $planned_lead $lead_tolerance]
  judge "tap macro lead, most" $most_lead $lead_high [expr {$most_lead > $lead_high}] $judged \
    [format "tap macro lead %.3f ns at %s, planned %.1f +/- %.1f ns" $most_lead $most_macro $planned_lead $lead_tolerance]
} else {
  lappend misses "no tap macro lead measured"
}
foreach miss $misses {
  exception $miss
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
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
