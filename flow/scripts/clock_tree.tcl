# ============================================================================
# clock_tree.tcl : designed clock distribution, gates and leaves
# ============================================================================

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# The reason for each number, with the run that set or tested it (run
# records of the designed clock tree of release 1.1 and of the south band
# of release 1.2).
#
# tree_gate_limit 64: registers under one gate or clone; its root buffer
#   drives at most 8 leaves of at most 8 registers (the Liberty fanout
#   limit of 8 below).
# tree_gate_span 450 um: half perimeter of a gate's registers, and of a
#   last-level arm's gates (split_beyond_reach, where the reason is given).
#   Set with the first designed tree; release run 20 and run f7 held the
#   slew limit at every tree pin with it. No other value was tried.
# tree_gap 60 um: a group that is too wide is cut at its widest gap along
#   the longer side when that gap is wider than this, else at the median,
#   so that registers standing together stay under one gate. Set with the
#   first designed tree (run b9: 172 clones in place of 219, 60 open gates
#   in place of 79). No other value was tried.
# tree_leaf_size 8, tree_group_size 8: the Liberty fanout limit of 8 of the
#   kit's cells, which binds the clock nets too.
# tree_segment 700 um: repeaters on the arms above the last level at most
#   this far apart. Run b2 replaced 600 um with 700 um sg13g2_buf_16 runs;
#   in run b10 the upper arms' buffers gave 0.080 to 0.106 ns of output
#   slew.
# tree_heavy_segment 450 um: the arms before the eight-way level, whose
#   ends carry eight arm buffers (128 fF of pins), get a repeater this far
#   apart. Set with the Metal4 and Metal5 clock layers after release run
#   17, whose arms reached 0.20 ns of slew at their far ends on Metal2 and
#   Metal3. No other value was tried.
# tree_wire_cap 0.155 fF/um: clock wire capacitance fitted to sign-off's
#   extraction of release run 18 (with 0.55 ohm/um), used for every load
#   estimate.
# tree_reach_res 0.6 ohm/um: the far path of a last-level arm with the
#   vias along it, at sign-off's worst values of release run 18.
# tree_arm_cap 0.21 fF/um: the wire of the reach model (tree_reach).
#   Global route of release run 23's tree gave its last-level arms of 750
#   um and more 0.200 to 0.215 fF/um of wire, and the arm that broke the
#   slew limit 1,087 um of wire for a far gate 611 um away. The model
#   counted the driver's load at 0.155 fF/um, left the spread wire off the
#   far end, and gave that arm 0.113 ns (a reach of 690 um); with 0.21
#   fF/um and half the spread at the far end it gives 0.146 ns, beyond
#   the budget, and the global-route estimate read 0.205 ns (0.201 ns on
#   sign-off's extraction). Over that tree's 142 arms the model now reads
#   at or above the global-route estimate on every arm of 0.12 ns or more
#   but that one and three others (0.121, 0.132 and 0.142 ns, read at
#   0.119, 0.112 and 0.139 ns), which tree_arm_budget covers.
# tree_slew_budget 0.130 ns: the reach keeps an arm's far end 20 ps under
#   the 150 ps limit, for the model's error (0.188 against 0.209 ns at the
#   end of run 18's 919 um arm).
# tree_arm_budget 0.120 ns: the budget of a last-level arm, whose gates
#   the router joins through the busiest wiring of the channel. With 0.130
#   the arm of node 66, planned at 509 of 543 um, read 0.147 ns on the
#   global-route estimate of trial t6, the model's 0.123 ns less 0.024;
#   0.120 keeps that error 30 ps under the 150 ps limit.
# tree_parent_load 200 fF: the load up to which a sg13g2_buf_16 keeps its
#   output slew at 0.1 ns (tree_delay_model below). Run b20 allowed 250 fF
#   and its nodes reached an estimated 0.18 ns at their arm buffers.
# tree_node_load 150 fF: the feed wire and arm buffers of a node (reason
#   at node_drivers).
# tree_pin_margin 10 um: tree cells stand this far clear of a macro, about
#   its side halo of 21 sites (10.08 um, floorplan stage), where the rows
#   are cut, so that legalization moves them little.
# tree_sizes: the fallback of size_for, by the load limits of the delay
#   model with some headroom; every caller now names its own sizes
#   (tree_upper_sizes), so the tree does not use it.
# tree_upper_sizes: every arm and repeater above the leaves is a
#   sg13g2_buf_16. Run b1's mixed sg13g2_buf_4 and _8 arms reached 0.39 ns
#   of slew, and a sg13g2_buf_8 last-level arm of release run 18 0.131 ns
#   at 245 um.
# tree_stage_delay 0.18 ns: the delay that roots and leaves are sized for,
#   so that a light and a heavy leaf take about the same time. Run b22 used
#   0.20 ns, which sent the tap macro branches of banks 3 and 5 to the
#   trunk; run b23 met the leads with 0.18 ns.
# tree_pad_cell sg13g2_buf_4, tree_pad_delay 0.17 ns: a pad buffer ahead of
#   a last-level arm drives one sg13g2_buf_16 input, 0.155 + 1.260 x 0.016
#   = 0.175 ns by the delay model; an arm gets one pad for each 0.17 ns of
#   lead.
set ::tree_gate_limit   64
set ::tree_gate_span    450.0
set ::tree_gap          60.0
set ::tree_leaf_size    8
set ::tree_group_size   8
set ::tree_segment      700.0
set ::tree_heavy_segment 450.0
set ::tree_wire_cap     0.155
set ::tree_reach_res    0.60e-3
set ::tree_arm_cap      0.21
set ::tree_slew_budget  0.130
set ::tree_arm_budget   0.120
set ::tree_parent_load  200.0
set ::tree_node_load    150.0
set ::tree_pin_margin   10.0
set ::tree_sizes {sg13g2_buf_4 60.0 sg13g2_buf_8 150.0 sg13g2_buf_16 1e9}
set ::tree_upper_sizes {sg13g2_buf_16 1e9}
set ::tree_stage_delay  0.18
set ::tree_pad_cell     sg13g2_buf_4
set ::tree_pad_delay    0.17

# Delay of each buffer at the slow corner for an input slew of 0.1 ns, as
# intrinsic delay (ns) and slope (ns/pF), and the heaviest load that keeps
# its output slew at 0.1 ns.
set ::tree_delay_model {
  sg13g2_buf_16 0.127 0.307 0.200
  sg13g2_buf_8  0.128 0.606 0.100
  sg13g2_buf_4  0.155 1.260 0.050
}
set ::tree_local_model {
  sg13g2_buf_16 0.127 0.307 0.200
  sg13g2_buf_8  0.128 0.606 0.100
  sg13g2_buf_4  0.155 1.260 0.050
}


# ----------------------------------------------------------------------------
# Points and groups
# ----------------------------------------------------------------------------
proc tree_dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# A macro's clock pin is placed by its own shape; a cell's by the cell.
proc sink_item {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc sink_items {iterms} {
  set named {}
  foreach iterm $iterms {
    lappend named [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [sink_item $iterm]]
  }
  return [lmap entry [lsort -index 0 $named] {lindex $entry 1}]
}

proc items_box {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc items_span {items} {
  lassign [items_box $items] x0 y0 x1 y1
  return [expr {double($x1 - $x0 + $y1 - $y0) / [tree_dbu]}]
}

proc items_centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Halves of equal count across the longer side of the group's box.
proc split_in_two {items} {
  lassign [items_box $items] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc split_in {items parts} {
  if {$parts <= 1 || [llength $items] < 2} {
    return [list $items]
  }
  set result {}
  foreach half [split_in_two $items] {
    lappend result {*}[split_in $half [expr {$parts / 2}]]
  }
  return $result
}

# Parts of a spread-out group are cut at the widest gap along the longer
# side, so that registers that stand together stay under one gate.
proc split_at_gap {items} {
  lassign [items_box $items] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {([llength $sorted] + 1) / 2}]
  set widest [expr {round($::tree_gap * [tree_dbu])}]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc clusters {items size span} {
  if {[llength $items] <= $size && ([llength $items] < 2 || [items_span $items] <= $span)} {
    return [list $items]
  }
  if {[llength $items] > 1 && [items_span $items] > $span} {
    set halves [split_at_gap $items]
  } else {
    set halves [split_in_two $items]
  }
  set result {}
  foreach half $halves {
    lappend result {*}[clusters $half $size $span]
  }
  return $result
}

# Macros and hard blockages, with a margin, as boxes that tree cells avoid.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc tree_obstacles {} {
  set block [ord::get_db_block]
  set margin [expr {round($::tree_pin_margin * [tree_dbu])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The nearest point outside every obstacle, inside the core.
proc free_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::tree_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set options {}
        if {$x0 > [$core xMin]} { lappend options [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] }
        if {$x1 < [$core xMax]} { lappend options [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] }
        if {$y0 > [$core yMin]} { lappend options [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] }
        if {$y1 < [$core yMax]} { lappend options [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]] }
        lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - 1))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 1))}]
  return [list $x $y]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
proc place_tree_cell {inst x y} {
  lassign [free_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set ::tree_plan [$inst getName] [list $x $y]
}

# The size whose delay on this load comes nearest to the stage target.
proc size_for_delay {load} {
  set best ""
  set best_error 1e9
  foreach {master intrinsic gain limit} $::tree_local_model {
    set pf [expr {$load / 1000.0}]
    if {$pf > $limit} {
      continue
    }
    set error [expr {abs($intrinsic + $gain * $pf - $::tree_stage_delay)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  return $best
}

proc size_for {load {sizes {}}} {
  if {$sizes eq ""} {
    set sizes $::tree_sizes
  }
  foreach {master limit} $sizes {
    if {$load <= $limit} {
      return $master
    }
  }
}

# Wire and pin load of a net from its pins' places, in fF.
proc estimated_load {driver_xy items} {
  set all [concat [list [concat $driver_xy [list {}]]] $items]
  set wire [expr {[items_span $all] * 1.2}]
  set pins 0.0
  foreach item $items {
    set iterm [lindex $item 2]
    if {$iterm ne ""} {
      set pins [expr {$pins + [pin_cap $iterm]}]
    }
  }
  return [expr {$wire * $::tree_wire_cap + $pins}]
}

proc pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::tree_pin_caps $key]} {
    set lib_pins [get_lib_pins -quiet */$key]
    if {[llength $lib_pins] == 0} {
      error "no library pin $key"
    }
    dict set ::tree_pin_caps $key [expr {[get_property [lindex $lib_pins 0] capacitance] * 1000.0}]
  }
  return [dict get $::tree_pin_caps $key]
}
set ::tree_pin_caps [dict create]

# A buffer driven by net that takes the pins of items.
proc tree_buffer {net master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [tree_master $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  place_tree_cell $buffer $x $y
  lappend ::tree_cells $buffer
  return $output
}

proc move_items {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# The sinks that a gate drives, all of them register or macro clock pins.
proc gate_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match sg13g2_*df* [$master getName]]} {
      error "gate [$gate getName] drives [[$iterm getInst] getName] ([$master getName]), not a register"
    }
    lappend sinks $iterm
  }
  return $sinks
}

# A gate whose registers lie apart gets a clone for each cluster. The
# original keeps the cluster nearest to it, and each gate stands at the
# centre of its own cluster.
proc clone_gates {gates} {
  set block [ord::get_db_block]
  set clones 0
  foreach gate $gates {
    set groups [clusters [sink_items [gate_sinks $gate]] $::tree_gate_limit $::tree_gate_span]
    lassign [$gate getLocation] gate_x gate_y
    set keep 0
    set best 1e18
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [items_centre [lindex $groups $index]] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $best} {
        set best $distance
        set keep $index
      }
    }
    set base [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {$index == $keep} {
        set cell $gate
      } else {
        incr clones
        set cell [odb::dbInst_create $block [$gate getMaster] ${base}_clone$index]
        foreach pin {CLK GATE SCE} {
          [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block ${base}_clone${index}_gclk]
        $output setSigType CLOCK
        [$cell findITerm GCLK] connect $output
        move_items $group $output
      }
      place_tree_cell $cell {*}[items_centre $group]
      lappend ::tree_gates $cell
    }
  }
  return $clones
}

# Ungated sinks hang on clusters behind a gate held open, so that they see
# the same stages as the gated ones at every corner.
proc matched_elements {clock_net sinks name} {
  set block [ord::get_db_block]
  set count 0
  foreach group [clusters [sink_items $sinks] $::tree_gate_limit $::tree_gate_span] {
    set element [odb::dbInst_create $block [tree_master sg13g2_slgcp_1] ${name}_$count]
    set tie [odb::dbInst_create $block [tree_master sg13g2_tiehi] ${name}_${count}_tie]
    set enable [odb::dbNet_create $block ${name}_${count}_on]
    [$tie findITerm L_HI] connect $enable
    [$element findITerm GATE] connect $enable
    [$element findITerm SCE] connect $enable
    [$element findITerm CLK] connect $clock_net
    set output [odb::dbNet_create $block ${name}_${count}_gclk]
    $output setSigType CLOCK
    [$element findITerm GCLK] connect $output
    move_items $group $output
    lassign [items_centre $group] x y
    place_tree_cell $element $x $y
    place_tree_cell $tie $x [expr {$y + round(4 * [tree_dbu])}]
    lappend ::tree_gates $element
    incr count
  }
  return $count
}

# Each gate drives one buffer beside it, which drives leaves of up to eight
# sinks, each leaf sized by its load.
proc local_tree {gate} {
  set name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  set gclk [[$gate findITerm GCLK] getNet]
  set items [sink_items [gate_sinks $gate]]
  set leaves [clusters $items $::tree_leaf_size 1e9]
  lassign [$gate getLocation] gate_x gate_y
  set gate_xy [list [expr {$gate_x + [[$gate getMaster] getWidth] / 2}] [expr {$gate_y + [[$gate getMaster] getHeight] / 2}]]

  set leaf_items {}
  foreach leaf $leaves {
    lappend leaf_items [concat [items_centre $leaf] [list {}]]
  }
  set root_load [expr {[estimated_load $gate_xy $leaf_items] + 8.0 * [llength $leaves]}]
  set root_net [tree_buffer $gclk [size_for_delay $root_load] ${name}_root {*}$gate_xy]

  set index 0
  foreach leaf $leaves {
    lassign [items_centre $leaf] x y
    set load [estimated_load [list $x $y] $leaf]
    set leaf_net [tree_buffer $root_net [size_for_delay $load] ${name}_leaf$index $x $y]
    move_items $leaf $leaf_net
    incr index
  }
}

# ----------------------------------------------------------------------------
# Distribution
# ----------------------------------------------------------------------------
# Fanouts of the levels above the gates: four-way nodes, and a last level
# of up to eight arms, so that no bottom arm has more than
# tree_group_size gates.
proc level_fanouts {count} {
  set groups [expr {int(ceil(double($count) / $::tree_group_size))}]
  set fanouts {}
  set product 1
  while {$product * 8 < $groups} {
    lappend fanouts 4
    set product [expr {$product * 4}]
  }
  set last 1
  while {$product * $last < $groups} {
    set last [expr {$last * 2}]
  }
  if {$last > 1} {
    lappend fanouts $last
  }
  return $fanouts
}

# The plan of one clock: a node for each group of gates at each level, at
# the centre of its gates.
proc plan_nodes {items fanouts level parent} {
  set index [llength $::tree_nodes]
  lappend ::tree_nodes [list $level $parent [items_centre $items] $items]
  if {[llength $fanouts] == 0} {
    return
  }
  foreach part [split_in $items [lindex $fanouts 0]] {
    if {[llength $part] > 0} {
      plan_nodes $part [lrange $fanouts 1 end] [expr {$level + 1}] $index
    }
  }
}

# A node stands at the centre of its gates, where the buffers that drive
# its arms are placed. A centre inside a macro was pushed to the nearest
# side of the macro from that centre, whatever the side of its gates: in
# release run 23 node 66's centre lay in tap bank 1's macro, its arm
# buffers stood on the macro's east side, 150 um north of all the gates of
# two of its arms, and one of those arms, 611 um long to its far gate,
# reached 0.201 ns of slew at the slow corner. Such a node now stands on
# the side of the macro, and at the point along it, from which its
# farthest gate is nearest along the route; the arms and the feed are
# then planned from there. Returns the count of nodes moved.
proc place_nodes {levels} {
  set moved 0
  for {set index 0} {$index < [llength $::tree_nodes]} {incr index} {
    lassign [lindex $::tree_nodes $index] level parent xy items
    if {$level >= $levels} {
      continue
    }
    set exit [node_exit $xy $items]
    if {$exit ne $xy} {
      lset ::tree_nodes $index 2 $exit
      incr moved
      puts [format "node %d: centre (%.0f, %.0f) um in a macro, placed at (%.0f, %.0f) um, farthest gate %.0f um\
 (nearest side: %.0f um)" $index {*}[lmap v [concat $xy $exit] {expr {double($v) / [tree_dbu]}}] \
        [farthest $exit $items] [farthest [free_point {*}$xy] $items]]
    }
  }
  return $moved
}

# The free point for a node whose centre is inside an obstacle: points on
# each side of that obstacle, every 10 um along it, are tried, and the one
# whose farthest gate is nearest is taken.
proc node_exit {xy items} {
  lassign $xy x y
  if {[free_point $x $y] eq [list $x $y]} {
    return $xy
  }
  set step [expr {round(10.0 * [tree_dbu])}]
  set best ""
  set best_far 1e18
  foreach box $::tree_boxes {
    lassign $box x0 y0 x1 y1
    if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
      continue
    }
    set points {}
    for {set px $x0} {$px <= $x1} {incr px $step} {
      lappend points [list $px [expr {$y0 - 1}]] [list $px [expr {$y1 + 1}]]
    }
    for {set py $y0} {$py <= $y1} {incr py $step} {
      lappend points [list [expr {$x0 - 1}] $py] [list [expr {$x1 + 1}] $py]
    }
    foreach point $points {
      set free [free_point {*}$point]
      if {[free_point {*}$free] ne $free} {
        continue
      }
      set far [farthest $free $items]
      if {$far < $best_far} {
        set best $free
        set best_far $far
      }
    }
  }
  if {$best eq ""} {
    return [free_point $x $y]
  }
  return $best
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# The longest wire that a buffer can drive to a lumped load (fF) and keep
# the slew at its far end within the budget (tree_slew_budget unless one
# is given). The wire's own slew, taken as
# 2.2 Elmore delays, adds in quadrature to the driver's output slew, which
# grows with the load from the delay model's 0.1 ns at its limit. The
# driver sees the whole net, the wire that spreads among the loads
# (spread, um) included, and half of the spread hangs at the far end of
# the path. Every wire is counted at tree_arm_cap, 0.21 fF/um, and the
# path at 0.6 ohm/um with its vias (reason at tree_arm_cap).
proc tree_reach {load {master sg13g2_buf_16} {spread 0.0} {budget {}}} {
  if {$budget eq ""} {
    set budget $::tree_slew_budget
  }
  set low 0.0
  set high 5000.0
  while {$high - $low > 1.0} {
    set length [expr {($low + $high) / 2.0}]
    if {[tree_far_slew $length $load $master $spread] <= $budget} {
      set low $length
    } else {
      set high $length
    }
  }
  return $low
}

# The far-end slew of the reach model, in ns, for a path of length um to
# a lumped load (fF) with spread um of wire among the loads.
proc tree_far_slew {length load master spread} {
  set limit [lindex [model_entry $master] 2]
  set r $::tree_reach_res
  set c [expr {$::tree_arm_cap / 1000.0}]
  set lumped [expr {$load / 1000.0}]
  set driver [expr {0.1 * ($c * ($length + $spread) + $lumped) / $limit}]
  set elmore [expr {$r * $length * ($c * $length / 2.0 + $lumped + $c * $spread / 2.0)}]
  return [expr {hypot($driver, 2.2 * $elmore)}]
}

# The reach that the plan gives a last-level arm: the model's, less
# tree_legal_margin (20 um) for legalization, which moves the tree cells
# from their planned places (largest move 26 um, median 2.7 um in the
# tree stage of release run 23), so that the arm is still within the
# model's reach where its cells end up (tree_beyond_as_placed). Without
# the margin three arms planned to the last 10 um of their reach came out
# 1 to 2 um beyond it on their legal places.
set ::tree_legal_margin 20.0
proc arm_reach {items} {
  set reach [tree_reach [pins_load $items] sg13g2_buf_16 [group_spread $items] $::tree_arm_budget]
  return [expr {$reach - $::tree_legal_margin}]
}

proc manhattan {a b} {
  return [expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / [tree_dbu]}]
}

# The point at a distance along a path that runs first along x, then
# along y, in database units.
proc path_point {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$distance <= abs($x1 - $x0)} {
    set x [expr {$x0 + ($x1 >= $x0 ? $distance : -$distance)}]
    set y $y0
  } else {
    set x $x1
    set rest [expr {min($distance - abs($x1 - $x0), abs($y1 - $y0))}]
    set y [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Points at equal steps along the path.
proc path_points {from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    lappend points [path_point $from $to [expr {$length * $step / ($count + 1)}]]
  }
  return $points
}

# Metal4, the only upright clock layer, is blocked over the macros, so an
# upright run across a macro goes round its nearer side. The length of a
# connection is taken along the better of its two L-shaped routes, with
# that detour (release run 18 routed 735 um for a 420 um arm beside a tap
# macro).
proc upright_detour {x y0 y1} {
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set detour 0
  foreach box $::tree_macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $high > $by0 && $low < $by1} {
      incr detour [expr {2 * min($x - $bx0, $bx1 - $x)}]
    }
  }
  return $detour
}

# Ends inside a macro, such as a node at the centre of its gates, count
# from where their buffer will stand.
proc route_order {a b} {
  lassign [free_point {*}[lrange $a 0 1]] x0 y0
  lassign [free_point {*}[lrange $b 0 1]] x1 y1
  set along_x_first [upright_detour $x1 $y0 $y1]
  set along_y_first [upright_detour $x0 $y0 $y1]
  return [expr {$along_y_first < $along_x_first ? "yx" : "xy"}]
}

proc route_length {a b} {
  set a [free_point {*}[lrange $a 0 1]]
  set b [free_point {*}[lrange $b 0 1]]
  lassign $a x0 y0
  lassign $b x1 y1
  set detour [expr {min([upright_detour $x1 $y0 $y1], [upright_detour $x0 $y0 $y1])}]
  return [expr {[manhattan $a $b] + double($detour) / [tree_dbu]}]
}

proc farthest {xy items} {
  set far 0.0
  foreach item $items {
    set far [expr {max($far, [route_length $xy $item])}]
  }
  return $far
}

# The wire among a group's own loads, as 1.2 times its half perimeter.
proc group_spread {items} {
  if {[llength $items] < 2} {
    return 0.0
  }
  return [expr {[items_span $items] * 1.2}]
}

proc pins_load {items} {
  set pins 0.0
  foreach item $items {
    set pins [expr {$pins + [pin_cap [lindex $item 2]]}]
  }
  return $pins
}

# A last-level buffer that cannot reach its gates from the parent node
# within the slew budget is moved along its arm, in 10 um steps, until it
# can. The wire behind it joins the parent's net, whose driver has a
# shift budget set by its load limit.
# Both ways round the arm are tried, first along x or first along y, and
# only points clear of the macros count, since a buffer pushed out of a
# macro would stand back where it started. Of the two the shorter shift is
# taken.
proc arm_start {from to items reach budget} {
  set length [expr {[manhattan $from $to] * [tree_dbu]}]
  set step [expr {10.0 * [tree_dbu]}]
  set far [farthest $from $items]
  if {$far <= $reach} {
    return [list $from 0.0]
  }
  set tries {}
  foreach order {xy yx} {
    set found [list $from 0.0 $far]
    set shift 0.0
    while {$shift < $length && $shift + $step <= $budget * [tree_dbu]} {
      set shift [expr {min($length, $shift + $step)}]
      if {$order eq "xy"} {
        set point [path_point $from $to $shift]
      } else {
        set point [lreverse [path_point [lreverse $from] [lreverse $to] $shift]]
      }
      if {[free_point {*}$point] ne $point} {
        continue
      }
      set found [list $point [expr {$shift / [tree_dbu]}] [farthest $point $items]]
      if {[lindex $found 2] <= $reach} {
        break
      }
    }
    lappend tries $found
  }
  # A try within reach with the shorter shift wins, else the nearer reach.
  set best [lindex [lsort -real -index 2 $tries] 0]
  foreach try $tries {
    if {[lindex $try 2] <= $reach && ([lindex $best 2] > $reach || [lindex $try 1] < [lindex $best 1])} {
      set best $try
    }
  }
  return [lrange $best 0 1]
}

# A run of buffers from one point to another, with repeaters at equal
# steps. Returns the net that arrives at the far end.
proc buffer_run {net from to repeaters load name {last_sizes {}} {order xy}} {
  if {$last_sizes eq ""} {
    set last_sizes $::tree_upper_sizes
  }
  set length [manhattan $from $to]
  if {$order eq "xy"} {
    set stops [concat [list $from] [path_points $from $to $repeaters]]
  } else {
    set stops [list $from]
    foreach point [path_points [lreverse $from] [lreverse $to] $repeaters] {
      lappend stops [lreverse $point]
    }
  }
  set segment [expr {$length / ($repeaters + 1)}]
  for {set index 0} {$index < [llength $stops]} {incr index} {
    if {$index < [llength $stops] - 1} {
      set stop_load [expr {$segment * $::tree_wire_cap + 16.0}]
      set sizes $::tree_upper_sizes
    } else {
      set stop_load [expr {$segment * $::tree_wire_cap + $load}]
      set sizes $last_sizes
    }
    set net [tree_buffer $net [size_for $stop_load $sizes] ${name}_$index {*}[lindex $stops $index]]
  }
  return $net
}

proc build_clock {clock_name prefix} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_name] getNet]
  set loads [sink_items [net_loads $clock_net]]
  set fanouts [level_fanouts [llength $loads]]
  set ::tree_nodes {}
  set ::tree_drive_of [dict create]
  plan_nodes $loads $fanouts 0 -1
  puts "$clock_name: [place_nodes [llength $fanouts]] nodes moved out of a macro toward their gates"

  # Repeaters for each level's arms, the same number on every arm of a
  # level, so that every gate sees the same stages.
  set longest [dict create]
  foreach node [lrange $::tree_nodes 1 end] {
    lassign $node level parent xy
    set parent_xy [lindex $::tree_nodes $parent 2]
    set length [manhattan $parent_xy $xy]
    if {![dict exists $longest $level] || $length > [dict get $longest $level]} {
      dict set longest $level $length
    }
  }
  # The last level has no repeaters: its buffers move along their arms
  # instead (arm_start).
  set repeaters [dict create]
  dict for {level length} $longest {
    set segment $::tree_segment
    if {[lindex $fanouts $level] == 8} {
      set segment $::tree_heavy_segment
    }
    if {$level == [llength $fanouts]} {
      dict set repeaters $level 0
    } else {
      dict set repeaters $level [expr {max(0, int(ceil($length / $segment)) - 1)}]
    }
  }

  # Trunk from the pin to the centre of the loads
  set pin_box [[$block findBTerm $clock_name] getBBox]
  set pin_xy [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + round(8 * [tree_dbu])}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set centre [lindex $::tree_nodes 0 2]
  set trunk_length [manhattan $pin_xy $centre]
  set trunk_repeaters [expr {max(0, int(ceil($trunk_length / $::tree_segment)) - 1)}]
  foreach iterm [net_loads $clock_net] {
    $iterm disconnect
  }
  set node_net [list [buffer_run $clock_net $pin_xy $centre $trunk_repeaters 64.0 ${prefix}_trunk]]
  puts [format "%s: %d loads, fanouts {%s}, trunk %.0f um with %d repeaters" $clock_name \
    [llength $loads] $fanouts $trunk_length $trunk_repeaters]
  dict for {level length} $longest {
    puts [format "%s: level %d arms up to %.0f um, %d repeaters" $clock_name $level $length \
      [dict get $repeaters $level]]
  }

  # Arms, in the order of the plan, so that each node's net exists before
  # its children's arms are built.
  # Arms split by last_level_drivers are appended to the plan, and are
  # built after the others from the drivers already made for their node.
  set shifted 0
  set beyond {}
  set twins 0
  set used [dict create]
  for {set index 1} {$index < [llength $::tree_nodes]} {incr index} {
    lassign [lindex $::tree_nodes $index] level parent xy items
    set parent_xy [lindex $::tree_nodes $parent 2]
    set parent_net [lindex $node_net $parent]
    set start $parent_xy
    set bottom [expr {$level == [llength $fanouts]}]
    if {$bottom} {
      if {![info exists drives($parent)]} {
        set drives($parent) [last_level_drivers $clock_name $prefix $parent $parent_net]
        if {[llength $drives($parent)] > 1} {
          incr twins
        }
        lassign [lindex $::tree_nodes $index] level parent xy items
      }
      # Each driver's shift budget is shared by the arms that it drives:
      # the wire behind every shifted arm buffer loads the same net.
      set side [dict get $::tree_drive_of $index]
      lassign [lindex $drives($parent) $side] parent_net budget
      set key "$parent $side"
      if {![dict exists $used $key]} {
        dict set used $key 0.0
      }
      set budget [expr {$budget - [dict get $used $key]}]
      set load [estimated_load $xy $items]
      set spread [group_spread $items]
      set reach [arm_reach $items]
      lassign [arm_start $parent_xy $xy $items $reach $budget] start shift
      dict set used $key [expr {[dict get $used $key] + $shift}]
      set far [farthest $start $items]
      if {$shift > 0} {
        incr shifted
        puts [format "%s: arm %d moved %.0f um along, reaches %.0f um of %.0f" $clock_name $index \
          $shift $far $reach]
      }
      if {$far > $reach} {
        lappend beyond [format "arm %d of node %d (%d gates), farthest pin %s at %.0f um, reach %.0f um,\
 shift %.0f um of a budget of %.0f um" $index $parent [llength $items] [farthest_pin $start $items] \
          $far $reach $shift $budget]
      }
    } else {
      if {![info exists drives($parent)]} {
        set drives($parent) [upper_drivers $prefix $parent $parent_net]
        if {[llength $drives($parent)] > 1} {
          incr twins
        }
      }
      set parent_net [lindex $drives($parent) [dict get $::tree_drive_of $index]]
      set load [expr {4 * 16.0}]
    }
    set first [llength $::tree_cells]
    set sizes $::tree_upper_sizes
    set net [buffer_run $parent_net $start $xy [dict get $repeaters $level] \
      $load ${prefix}_l${level}_$index $sizes]
    lappend ::tree_arms [list $prefix $level [lindex $::tree_cells end]]
    lappend node_net $net
    if {$bottom} {
      move_items $items $net
    }
  }
  if {[llength $fanouts] == 0} {
    move_items $loads [lindex $node_net 0]
  }
  puts "$clock_name: $shifted last-level buffers moved along their arms, $twins nodes with a twin driver,\
 [llength $beyond] arms beyond their reach"
  # An arm beyond its reach breaks the slew limit at its far gates once
  # routed (runs f1 and f6: 0.153 ns at the slow corner on an arm of 634 um
  # for a reach of 226), so the stage stops here rather than route it.
  if {[llength $beyond] > 0} {
    foreach arm $beyond {
      puts "$clock_name: beyond its reach: $arm"
    }
    error "$clock_name: [llength $beyond] last-level arms beyond their reach, first [lindex $beyond 0]"
  }
}

# The gate clock pin farthest along the route from a point.
proc farthest_pin {xy items} {
  set far -1.0
  set name ""
  foreach item $items {
    set length [route_length $xy $item]
    if {$length > $far} {
      set far $length
      set iterm [lindex $item 2]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $name
}

# A node above the last level drives the first buffers of its arms, all
# beside it, through the wire from its own arm's last buffer. Where that
# load passes tree_node_load, a twin of the buffer takes half of the arms.
# The limit is 150 fF: with the state macros on the pin escape channel the
# gates' centre lay about 250 um further south, and on trial f1's final
# extraction the trunk's end net (168 fF by this estimate, and a macro
# branch) and a level-2 node driving eight arms (185 fF) reached 0.165 and
# 0.166 ns of slew at the slow corner, against 150 ps.
proc upper_drivers {prefix parent net} {
  set parent_xy [lindex $::tree_nodes $parent 2]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set x [expr {$x + [[$driver getMaster] getWidth] / 2}]
  set y [expr {$y + [[$driver getMaster] getHeight] / 2}]
  set feed [expr {[route_length [list $x $y] $parent_xy] * $::tree_wire_cap}]
  set children [lsearch -all -exact -index 1 $::tree_nodes $parent]
  set load [expr {$feed + 16.0 * [llength $children]}]
  if {$load <= $::tree_node_load || [llength $children] < 2} {
    foreach child $children {
      dict set ::tree_drive_of $child 0
    }
    return [list $net]
  }

  set input [[$driver findITerm A] getNet]
  set twin_net [tree_buffer $input [[$driver getMaster] getName] [$driver getName]_twin $x $y]
  lappend ::tree_arms [list $prefix [lindex $::tree_nodes $parent 0] [lindex $::tree_cells end]]
  set half [expr {([llength $children] + 1) / 2}]
  set position 0
  foreach child $children {
    dict set ::tree_drive_of $child [expr {$position < $half ? 0 : 1}]
    incr position
  }
  puts [format "node %d: %d arms, load %.1f fF, twin driver" $parent [llength $children] $load]
  return [list $net $twin_net]
}

# The shift of each last-level arm, taken alone, decides how a node drives
# its arms. Where their wire would load the node's buffer beyond
# tree_parent_load, or its feed and arm buffers alone pass tree_node_load,
# or it has more arms than the fanout limit of 8, twins of that buffer,
# driven from the same net, take a share of the arms each, those with the
# longest shifts spread among them. The fewest drivers that fit are taken,
# up to tree_max_drivers: four, whose inputs add 64 fF to the net before
# them.
# Arms that no shift within the budget brings within reach are split first
# (split_beyond_reach).
# Returns a list of {net shift_budget}, and records the choice for each arm
# in tree_drive_of.
set ::tree_max_drivers 4
proc last_level_drivers {clock_name prefix parent net} {
  set parent_xy [lindex $::tree_nodes $parent 2]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set x [expr {$x + [[$driver getMaster] getWidth] / 2}]
  set y [expr {$y + [[$driver getMaster] getHeight] / 2}]
  set feed [expr {[route_length [list $x $y] $parent_xy] * $::tree_wire_cap}]
  split_beyond_reach $clock_name $parent $feed
  set needs [arm_needs $parent 1e9]
  set children [llength $needs]
  set total [tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap need $needs {lindex $need 1}]]]
  puts [format "node %d: %d arms, shifts %.0f um, feed %.1f fF, shift budget %.0f um" $parent \
    $children $total $feed [side_budget $feed $children]]
  for {set count 1} {$count <= $::tree_max_drivers} {incr count} {
    lassign [assign_sides $needs $count] counts sums
    if {[sides_fit $feed $counts $sums]} {
      break
    }
  }
  if {$count > $::tree_max_drivers} {
    error "node $parent: $children arms, shifts $total um, more than $::tree_max_drivers drivers can take"
  }
  set drives [list [list $net [side_budget $feed [lindex $counts 0]]]]
  set input [[$driver findITerm A] getNet]
  for {set side 1} {$side < $count} {incr side} {
    set suffix [expr {$side == 1 ? "_twin" : "_twin$side"}]
    set twin_net [tree_buffer $input [[$driver getMaster] getName] [$driver getName]$suffix $x $y]
    lappend ::tree_arms [list $prefix [lindex $::tree_nodes $parent 0] [lindex $::tree_cells end]]
    lappend drives [list $twin_net [side_budget $feed [lindex $counts $side]]]
  }
  if {$count > 1} {
    puts [format "node %d: %d drivers, arms %s, shifts %s um" $parent $count [join $counts /] \
      [join [lmap sum $sums {format %.0f $sum}] /]]
  }
  return $drives
}

# The shift budget of one driver with count arms, in um.
proc side_budget {feed count} {
  return [expr {($::tree_parent_load - $feed - 16.0 * $count) / $::tree_wire_cap}]
}

# Every driver within the fanout limit, its arms' shifts within its budget,
# and its feed and arm buffers within tree_node_load.
proc sides_fit {feed counts sums} {
  foreach count $counts sum $sums {
    if {$count > 8 || $sum > [side_budget $feed $count] || $feed + 16.0 * $count > $::tree_node_load} {
      return 0
    }
  }
  return 1
}

# The shift that each arm of a node needs to reach its gates, within a
# budget, as a list of {child shift far reach}.
proc arm_needs {parent budget} {
  set parent_xy [lindex $::tree_nodes $parent 2]
  set needs {}
  foreach child [lsearch -all -exact -index 1 $::tree_nodes $parent] {
    lassign [lindex $::tree_nodes $child] level - xy items
    set reach [arm_reach $items]
    lassign [arm_start $parent_xy $xy $items $reach $budget] point shift
    lappend needs [list $child $shift [farthest $point $items] $reach]
  }
  return $needs
}

# The arms of a node shared among its drivers: the longest shifts first,
# each to the driver with the shortest sum so far, and no driver with more
# than its share of the arms. Records each choice in tree_drive_of and
# returns the count of arms and the sum of shifts of each driver.
proc assign_sides {needs sides} {
  set sums [lrepeat $sides 0.0]
  set counts [lrepeat $sides 0]
  set share [expr {([llength $needs] + $sides - 1) / $sides}]
  foreach need [lsort -real -decreasing -index 1 $needs] {
    lassign $need child shift
    set best -1
    for {set side 0} {$side < $sides} {incr side} {
      if {[lindex $counts $side] < $share && ($best < 0 || [lindex $sums $side] < [lindex $sums $best])} {
        set best $side
      }
    }
    lset sums $best [expr {[lindex $sums $best] + $shift}]
    lset counts $best [expr {[lindex $counts $best] + 1}]
    dict set ::tree_drive_of $child $best
  }
  return [list $counts $sums]
}

# A last-level arm drives its gates from one sg13g2_buf_16, which can stand
# anywhere along the arm that its driver's shift budget allows. A group is
# split in two across its longer side, and each half gets an arm of its
# own from the same node, where
# - its gates span more than tree_gate_span (450 um, half perimeter), the
#   limit of a gate's own registers: the router joins such a group in a
#   chain, and in run f6 the arm of node 130 (five gates over 499 um)
#   reached its far gate by 820 um of wire where the straight way was 554,
#   and saw 0.150 ns of slew there at the slow corner (final extraction)
#   and 0.153 ns on sign-off's, the only arm over the limit;
# - no point along the arm within the shift budget has the group's
#   farthest gate within reach (runs f1 and f6 left two such arms, at 426
#   of 420 um and 634 of 226 um);
# - or the arms' shifts together pass what the node's drivers, at most
#   tree_max_drivers, can carry.
# The first half keeps the arm's place in the plan; the second is
# appended. A split group has less spread wire, so each half has the
# longer reach (tree_reach), and a centre nearer to its gates. The split
# repeats until every arm fits, or until the arm that does not fit holds a
# single gate, which build_clock then reports as beyond its reach. Each
# split adds an arm buffer of 16 fF to the node's net, which the budgets
# count, and a gate group never grows, so the limits on gates per arm hold.
proc split_beyond_reach {clock_name parent feed} {
  while 1 {
    set children [lsearch -all -exact -index 1 $::tree_nodes $parent]
    # Budgets as with every driver and one more arm, shared among them.
    set sides $::tree_max_drivers
    set side_count [expr {([llength $children] + $sides) / $sides}]
    set budget [side_budget $feed $side_count]
    set needs [arm_needs $parent $budget]
    set split ""
    foreach need [lsort -real -decreasing -index 1 $needs] {
      lassign $need child shift far reach
      set items [lindex $::tree_nodes $child 3]
      if {[llength $items] < 2} {
        continue
      }
      if {[items_span $items] > $::tree_gate_span} {
        set split $child
        set why [format "spans %.0f um" [items_span $items]]
        break
      }
      if {$far > $reach} {
        set split $child
        set why [format "reaches %.0f um of %.0f with a shift of %.0f um" $far $reach $shift]
        break
      }
    }
    # The shifts together: each side's sum within its budget.
    if {$split eq ""} {
      lassign [assign_sides $needs $sides] counts sums
      for {set side 0} {$side < $sides} {incr side} {
        if {[lindex $sums $side] <= [side_budget $feed [lindex $counts $side]]} {
          continue
        }
        foreach need [lsort -real -decreasing -index 1 $needs] {
          lassign $need child shift far reach
          if {[dict get $::tree_drive_of $child] == $side && $shift > 0 \
              && [llength [lindex $::tree_nodes $child 3]] > 1} {
            set split $child
            set why [format "side %d shifts %.0f um together, budget %.0f um" $side \
              [lindex $sums $side] [side_budget $feed [lindex $counts $side]]]
            break
          }
        }
        if {$split ne ""} {
          break
        }
      }
    }
    if {$split eq ""} {
      return
    }
    lassign [lindex $::tree_nodes $split] level - xy items
    lassign [split_in_two $items] first second
    lset ::tree_nodes $split [list $level $parent [items_centre $first] $first]
    lappend ::tree_nodes [list $level $parent [items_centre $second] $second]
    puts [format "%s: arm %d of node %d split, %s: %d and %d gates (arm %d)" $clock_name $split $parent \
      $why [llength $first] [llength $second] [expr {[llength $::tree_nodes] - 1}]]
  }
}

# ----------------------------------------------------------------------------
# Level balance
# ----------------------------------------------------------------------------
proc arm_end {buffer} {
  set latest 0.0
  foreach load [net_loads [[$buffer findITerm X] getNet]] {
    set latest [expr {max($latest, [pin_arrival $load])}]
  }
  return $latest
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Each level's arms end when their loads are clocked as late as the latest
# arm of the level: the last buffer of an early arm is given the size whose
# extra delay comes nearest to its lead. Levels are taken from the top, so
# that each one starts from balanced inputs.
proc balance_levels {prefix} {
  set levels [lsort -unique -integer [lmap arm $::tree_arms {lindex $arm 1}]]
  set resized 0
  foreach level $levels {
    estimate_parasitics -placement
    set ends {}
    foreach arm $::tree_arms {
      lassign $arm arm_prefix arm_level buffer
      if {$arm_prefix ne $prefix || $arm_level != $level} {
        continue
      }
      lappend ends [list $buffer [arm_end $buffer]]
    }
    if {[llength $ends] < 2} {
      continue
    }
    set target [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 1}]]

    # At the last level an arm that leads by more than a stage gets buffers
    # at its start, one for each stage of lead.
    if {$level == [lindex $levels end]} {
      set padded 0
      foreach end $ends {
        lassign $end buffer latest
        set stages [expr {int(($target - $latest + 0.04) / $::tree_pad_delay)}]
        for {set stage 0} {$stage < $stages} {incr stage} {
          set first [$buffer findITerm A]
          set input [$first getNet]
          lassign [$buffer getLocation] x y
          set name [$buffer getName]_pad$stage
          set pad [odb::dbInst_create [ord::get_db_block] [tree_master $::tree_pad_cell] $name]
          set output [odb::dbNet_create [ord::get_db_block] ${name}_clk]
          $output setSigType CLOCK
          [$pad findITerm A] connect $input
          [$pad findITerm X] connect $output
          $first disconnect
          $first connect $output
          $pad setLocation $x $y
          $pad setPlacementStatus PLACED
          dict set ::tree_plan $name [list $x $y]
          lappend ::tree_cells $pad
          incr padded
        }
      }
      puts "$prefix level $level: $padded pad buffers"
      if {$padded > 0} {
        detailed_placement -max_displacement 1000
        estimate_parasitics -placement
        set ends [lmap end $ends {list [lindex $end 0] [arm_end [lindex $end 0]]}]
        set target [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 1}]]
      }
    }

    # The last level keeps its sg13g2_buf_16 arms whole: a smaller driver
    # on a long spread net was the first to break the slew limit (a
    # sg13g2_buf_8 arm of release run 18 reached 0.131 ns 245 um out), so
    # its early arms are balanced by the pad buffers alone.
    if {$level == [lindex $levels end]} {
      puts [format "%s level %d: %d arms, latest end %.3f ns" $prefix $level [llength $ends] $target]
      continue
    }
    foreach end $ends {
      lassign $end buffer latest
      set lead [expr {$target - $latest}]
      set net [[$buffer findITerm X] getNet]
      lassign [$buffer getLocation] x y
      set load [expr {[estimated_load [list $x $y] [sink_items [net_loads $net]]] / 1000.0}]
      set current [[$buffer getMaster] getName]
      lassign [model_entry $current] base slope
      set best $current
      set best_extra 0.0
      foreach {master intrinsic gain limit} $::tree_delay_model {
        if {$load > $limit} {
          continue
        }
        set extra [expr {($intrinsic + $gain * $load) - ($base + $slope * $load)}]
        if {$extra <= $lead + 0.01 && $extra > $best_extra} {
          set best $master
          set best_extra $extra
        }
      }
      if {$best ne $current} {
        $buffer swapMaster [tree_master $best]
        incr resized
      }
    }
    puts [format "%s level %d: %d arms, latest end %.3f ns" $prefix $level [llength $ends] $target]
  }
  return $resized
}

proc model_entry {master} {
  foreach {name intrinsic gain limit} $::tree_delay_model {
    if {$name eq $master} {
      return [list $intrinsic $gain $limit]
    }
  }
  error "no delay model for $master"
}

# ----------------------------------------------------------------------------
# Reach as placed
# ----------------------------------------------------------------------------
# The plan checks each arm's reach from the points that it chose. The same
# check is made again on the legal places of the cells, so that no arm or
# tap macro branch leaves the tree stage beyond its reach, whatever moved
# its driver or its loads: every net driven by a last-level arm buffer or
# by a cell of a tap macro branch, from its driver's centre to its
# farthest load. The trunk and the upper arms are not judged here: their
# repeaters stand tree_segment or tree_heavy_segment apart, not by the
# model's reach, and the trunk's first net, with five branches, read
# 0.102 ns on run f7's final extraction for 677 um. A net driven by a cell outside the
# delay model (a delay cell of a branch) must have its loads within
# tree_chain_reach of it, since such cells stand in a row beside each
# other. Arms are judged at tree_arm_budget and branches at
# tree_slew_budget, as they were planned. Returns one line for each net
# beyond its reach.
set ::tree_chain_reach 50.0

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc reach_as_placed {net budget} {
  set driver [net_driver $net]
  set items [sink_items [net_loads $net]]
  if {$driver eq "" || [llength $items] == 0} {
    return ""
  }
  set xy [inst_xy $driver]
  set master [[$driver getMaster] getName]
  set far [farthest $xy $items]
  if {[lsearch -exact $::tree_delay_model $master] >= 0} {
    set reach [tree_reach [pins_load $items] $master [group_spread $items] $budget]
  } else {
    set reach $::tree_chain_reach
  }
  if {$far <= $reach} {
    return ""
  }
  return [format "%s (%s, %d loads): farthest pin %s at %.0f um, reach %.0f um" [$net getName] $master \
    [llength $items] [farthest_pin $xy $items] $far $reach]
}

proc tree_beyond_as_placed {} {
  set block [ord::get_db_block]
  set last [dict create]
  foreach arm $::tree_arms {
    lassign $arm prefix level
    if {![dict exists $last $prefix] || $level > [dict get $last $prefix]} {
      dict set last $prefix $level
    }
  }
  set nets {}
  foreach arm $::tree_arms {
    lassign $arm prefix level buffer
    if {$level == [dict get $last $prefix]} {
      lappend nets [list [[$buffer findITerm X] getNet] $::tree_arm_budget]
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^clock_early_} [$net getName]]} {
      lappend nets [list $net $::tree_slew_budget]
    }
  }
  set beyond {}
  foreach entry [lsort -unique $nets] {
    set line [reach_as_placed {*}$entry]
    if {$line ne ""} {
      lappend beyond $line
    }
  }
  return $beyond
}
