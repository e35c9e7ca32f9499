# ============================================================================
# gen_clock_layer.tcl : one upper clock net routed on Metal2 and Metal3
# ============================================================================
# openroad -exit -no_init tests/cases/gen_clock_layer.tcl, with FAULT_DATABASE
# naming a routed database and FAULT_OUTPUT the database to write. The
# core_clk net above the leaves with the most wire on Metal4 and Metal5 is
# rewritten along the same path on Metal3 (horizontal) and Metal2
# (vertical), far beyond the clock report's limit below Metal4.
read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set clock_level [[$tech findLayer Metal4] getRoutingLevel]
set horizontal  [$tech findLayer Metal3]
set vertical    [$tech findLayer Metal2]

set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

# ----------------------------------------------------------------------------
# Upper nets of core_clk
# ----------------------------------------------------------------------------
# Tree cells as the clock report walks them. A net is above the leaves when
# every load but the antenna diodes is a tree cell.
proc tree_input {iterm} {
  set kind [[[$iterm getInst] getMaster] getName]
  set port [[$iterm getMTerm] getName]
  return [expr {[regexp {^sg13g2_(buf_|inv_|dlygate)} $kind] && $port eq "A"
    || [regexp {^sg13g2_s?lgcp_} $kind] && $port eq "CLK"}]
}

set upper {}
set nets [list [[$block findBTerm core_clk] getNet]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  set tree_loads 0
  set sink_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[tree_input $iterm]} {
      incr tree_loads
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr sink_loads
    }
  }
  if {$tree_loads > 0 && $sink_loads == 0 && [$net getWire] ne "NULL"} {
    lappend upper $net
  }
}

# ----------------------------------------------------------------------------
# Longest upper net on the clock layers
# ----------------------------------------------------------------------------
# Each path is kept as its layer and a list of points and vias, with the
# layer that each via leads to.
proc decode_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path  {}
  while 1 {
    set opcode [dict get $::opcodes [$decoder next]]
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        if {[llength $path] > 0} {
          lappend paths $path
        }
        set path [list [$decoder getLayer]]
      }
      POINT {
        lappend path [list point {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend path [list point {*}[lrange [$decoder getPoint_ext] 0 1]]
      }
      VIA {
        lappend path [list via [$decoder getVia] [$decoder getLayer]]
      }
      TECH_VIA {
        lappend path [list tech_via [$decoder getTechVia] [$decoder getLayer]]
      }
      END_DECODE {
        break
      }
    }
  }
  if {[llength $path] > 0} {
    lappend paths $path
  }
  $decoder -delete
  return $paths
}

proc clock_layer_length {paths} {
  set total 0
  foreach path $paths {
    set layer [lindex $path 0]
    set last  {}
    foreach step [lrange $path 1 end] {
      if {[lindex $step 0] eq "point"} {
        set point [lrange $step 1 2]
        if {[llength $last] == 2 && [$layer getRoutingLevel] >= $::clock_level} {
          incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      } else {
        set layer [lindex $step 2]
      }
    }
  }
  return $total
}

set chosen  ""
set longest 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $upper] {
  set length [clock_layer_length [decode_wire [$net getWire]]]
  if {$length > $longest} {
    set chosen  $net
    set longest $length
  }
}
if {$chosen eq ""} {
  puts "no routed core_clk net above the leaves"
  exit 1
}

# ----------------------------------------------------------------------------
# Rewrite on Metal2 and Metal3
# ----------------------------------------------------------------------------
# Every path restarts as a path of its own, and its segments on Metal4 and
# above take the lower layer of their direction. Vias below Metal4 stay,
# each via above Metal3 becomes a Via2 at the same point, and a Via1 or
# Via2 is put in wherever two segments of a path now meet on different
# layers, so that the wire still joins the same pins.
proc cut_via {lower} {
  foreach via [$::tech getVias] {
    if {[[$via getBottomLayer] getRoutingLevel] == $lower
        && [[$via getTopLayer] getRoutingLevel] == $lower + 1} {
      return $via
    }
  }
  error "no via above routing level $lower"
}

proc move_to {layer point} {
  if {$::current eq ""} {
    $::encoder newPath $layer ROUTED
    $::encoder addPoint {*}$point
  } else {
    set from [$::current getRoutingLevel]
    set to   [$layer getRoutingLevel]
    while {$from < $to} {
      $::encoder addTechVia [cut_via $from]
      dict set ::cuts [list {*}$point $from] 1
      incr from
    }
    while {$from > $to} {
      incr from -1
      $::encoder addTechVia [cut_via $from]
      dict set ::cuts [list {*}$point $from] 1
    }
  }
  set ::current $layer
}

proc cut_at {point} {
  set level [$::vertical getRoutingLevel]
  if {[dict exists $::cuts [list {*}$point $level]]} {
    return
  }
  dict set ::cuts [list {*}$point $level] 1
  if {$::current eq ""} {
    $::encoder newPath $::vertical ROUTED
    $::encoder addPoint {*}$point
    set ::current $::vertical
  } elseif {[$::current getRoutingLevel] < [$::vertical getRoutingLevel]} {
    move_to $::vertical $point
  }
  $::encoder addTechVia [cut_via $level]
  set ::current [expr {$::current eq $::vertical ? $::horizontal : $::vertical}]
}

set cuts    [dict create]
set paths   [decode_wire [$chosen getWire]]
set encoder [odb::dbWireEncoder]
$encoder begin [$chosen getWire]
foreach path $paths {
  set layer   [lindex $path 0]
  set current ""
  set last    {}
  foreach step [lrange $path 1 end] {
    switch [lindex $step 0] {
      point {
        set point [lrange $step 1 2]
        if {[llength $last] == 2 && $point ne $last} {
          set target $layer
          if {[$layer getRoutingLevel] >= $clock_level} {
            set target [expr {[lindex $point 0] == [lindex $last 0] ? $vertical : $horizontal}]
          }
          move_to $target $last
          $encoder addPoint {*}$point
        }
        set last $point
      }
      via - tech_via {
        lassign $step kind via next_layer
        if {[$layer getRoutingLevel] < $clock_level && [$next_layer getRoutingLevel] < $clock_level
            && [llength $last] == 2} {
          move_to $layer $last
          dict set cuts [list {*}$last [expr {min([$layer getRoutingLevel], [$next_layer getRoutingLevel])}]] 1
          if {$kind eq "via"} {
            $encoder addVia $via
          } else {
            $encoder addTechVia $via
          }
          set current $next_layer
        } elseif {[llength $last] == 2} {
          cut_at $last
        }
        set layer $next_layer
      }
    }
  }
}
$encoder end

set driver ""
foreach iterm [$chosen getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set driver [[$iterm getInst] getName]
  }
}
puts [format "core_clk net %s (driver %s) moved from %.1f um on Metal4 and Metal5 to Metal2 and Metal3, %d upper nets" \
  [$chosen getName] $driver [expr {double($longest) / $dbu}] [llength $upper]]

write_db $::env(FAULT_OUTPUT)
