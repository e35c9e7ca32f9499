# ============================================================================
# eco.tcl : timing ECO on the routed database with extracted parasitics
# ============================================================================
source flow/scripts/common.tcl
source flow/scripts/spef.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports
load_design $build/10_final.odb

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/scripts/reports.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# State before the ECO
# ----------------------------------------------------------------------------
# Every cell's master and place, and every net's terminal count, so that the
# nets whose pins the ECO adds, removes, resizes or moves can be found.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
  set terminals([$net getName]) [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# ECO_SKIP=1 hands the final database on unchanged, with fill, so that a
# run whose ECO cannot complete still reaches sign-off; the ECO's misses
# then stand in the sign-off report.
set skip_eco [expr {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP)}]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill is taken out so that new buffers find room, and put back at the end.
# It is taken out before the parasitics are estimated, since the estimator
# refuses to repair once cells have changed under it (EST-0104).
if {!$skip_eco} {
  remove_fillers
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The parasitics come from the final stage's extraction, with each corner's
# capacitance scaled as in sign-off. Extracting in this session altered the
# routed wires, and the ECO's detailed route then stopped on 77 nets with
# DRT-1010 (non-orthogonal wires, release run 3).
# Placement estimates are made first and the extracted parasitics then
# replace them on every routed net, so that the resizer estimates the nets
# that it makes or changes. With the extracted parasitics alone it has no
# wire model (EST-0027) and repairs a long net by sizing its driver only:
# release run 6's ECO left a sg13g2_a22oi_1 with two loads at a slew of
# 4.889 ns, on a net that it had not held.
estimate_parasitics -placement
read_corner_spefs $build/10_final.spef


set setup_before [worst_slack_at max slow]
set hold_before  [worst_slack_at min fast]
puts [format "before the ECO: setup %.3f ns (slow), hold %.3f ns (fast)" $setup_before $hold_before]

set touched [dict create]
if {$skip_eco} {
  puts "the ECO is skipped (ECO_SKIP=1)"
} else {
# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slice registers stay locked, so legalization moves only other cells.
global_route -start_incremental -allow_congestion

# Each tap macro's branch is aimed at its lead on the extracted wires
# before any repair, so that hold repair sees the macro clocks as built.
# It runs inside the incremental global route: cells made before it got no
# guides, and the ECO's detailed route left their nets unrouted (release
# run 19b).
source flow/scripts/branch_tune.tcl
estimate_parasitics -placement
read_corner_spefs $build/10_final.spef

# Setup is repaired first, by sizing, pin swaps, buffer removal and
# cloning only, so that few nets change; hold follows, on the resized
# cells. Buffering is left out, since it strings chains of rebuffer cells
# (runs y1 and y2), and the slice registers are held as dont-touch. A
# design that misses by a nanosecond or more needs a change of its logic,
# not an ECO, so the setup repair is skipped there (and always with
# ECO_REPAIR_SETUP=0).
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
    lappend slices $inst
    set slice_master([$inst getName]) [$inst getMaster]
  }
}
# Slew and capacitance are repaired first, on the extracted wires: on the
# fresh global route of release run 3 the read register tap_rd_q[46], a
# slice register held at its size, drove 0.59 pF over 1.1 mm at a slew of
# 3.51 ns, and its path missed setup by 3.035 ns. The margins leave room
# for the step from a new net's estimate to its routed wire.
# The route stage's antenna diodes count as loads in the resizer's fanout
# check, and not in sign-off's. On release run 5's final database all 242
# nets over 8 loads were within 8 without their diodes, and the ECO's
# fanout repair of them (286 buffers in trial 1) left buffers driving up to
# 1.87 pF, with 716 slew and 114 capacitance misses at sign-off. Those nets
# are held as dont-touch while the design is repaired, which left three of
# them over the capacitance limit in release run 6 (776.7 fF at fanout2934).
# Removing their diodes for the repair instead stopped the later antenna
# round with a segmentation fault: repair_antennas numbers its new diodes on
# from the first free ANTENNA_ name, which was then already taken.
set diode_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
  }
  if {$loads > 8 && $loads - $diodes <= 8} {
    lappend diode_nets [$net getName]
  }
}
puts "nets over the fanout limit only by their diodes, held: [llength $diode_nets]"
foreach name $diode_nets {
  set_dont_touch [get_nets $name]
}
repair_design -slew_margin 10 -cap_margin 10
foreach name $diode_nets {
  unset_dont_touch [get_nets $name]
}

# A routed wire can detour far beyond its pins' box, which no estimate
# sees: release run 6's ECO left a sg13g2_a22oi_1 at a slew of 4.889 ns on
# a net of two loads 333 um apart, routed out to 556 um and back, and
# repair found nothing to size it to. Every net whose extracted slew still
# passes 80 % of the limit (2.0 of 2.507 ns at the slow corner) gets a
# sg13g2_buf_8 beside its driver, which then drives the routed wire.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strong_buffers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driver eq "NULL" || $worst <= 2.0 || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_strong_buffer_$strong_buffers -net_name eco_strong_net_$strong_buffers
  incr strong_buffers
}
puts "nets given a strong buffer at their driver: $strong_buffers"

set setup_electrical [worst_slack_at max slow]
puts [format "setup after electrical repair: %.3f ns" $setup_electrical]
set repair_setup [expr {![info exists ::env(ECO_REPAIR_SETUP)] || $::env(ECO_REPAIR_SETUP)}]
if {$repair_setup && $setup_electrical < 0.0 && $setup_electrical > -1.0} {
  foreach inst $slices {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_iterations 1000 -skip_buffering
  foreach inst $slices {
    $inst setDoNotTouch 0
  }
  puts [format "setup after the ECO's setup repair: %.3f ns" [worst_slack_at max slow]]
} else {
  puts "the ECO repairs no setup"
}
repair_timing -hold -hold_margin 0.03

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# A port whose buffer was taken out by timing repair, or whose database
# predates the placement stage's port buffers, gets one at its pin here. A
# hold repair delay cell at the pin serves as its buffer. The clock ports
# are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} ||
      [$bterm getName] in $clock_ports} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] ne "sg13g2_antennanp"} {
      lappend cells [$master getName]
    }
  }
  if {[llength $cells] == 1 &&
      [get_property [lindex [get_lib_cells */[lindex $cells 0]] 0] is_buffer]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
  incr port_buffers
}
puts "ports given a buffer: $port_buffers"

# Hold repair cannot buffer a dont-touch driver (RSZ-3009), so repair
# runs free and any slice register that it resized gets its master back.
set restored 0
foreach inst $slices {
  if {[$inst getMaster] ne $slice_master([$inst getName])} {
    $inst swapMaster $slice_master([$inst getName])
    incr restored
  }
}
puts "slice registers given their masters back: $restored"

# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so that only those move and few wires need a new
# route: free, legalization moved cells by up to 202 um, and the detailed
# route of the 1,472 nets that they touched stopped at 476 markers (release
# run 3). As in global route, a buffer over a macro may lie far from a
# free row.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [cell_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement 1000
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/11_eco_check.rpt

# The tree stage's reach check again on the legal places, since the branch
# step resizes the buffer beside each macro and may add a cell after it,
# and legalization moves the new cells: no last-level arm or tap macro
# branch net leaves the ECO beyond its reach (tree_beyond_as_placed). The
# arms are found by name, ${prefix}_l${level}_${arm}_0 at each clock's
# deepest level.
source flow/scripts/clock_tree.tcl
set ::tree_boxes [tree_obstacles]
set ::tree_macro_boxes [macro_boxes]
set ::tree_arms {}
foreach inst [$block getInsts] {
  if {[regexp {^(clock_[a-z]+)_l([0-9]+)_[0-9]+_0$} [$inst getName] -> prefix level]} {
    lappend ::tree_arms [list $prefix $level $inst]
  }
}
set beyond [tree_beyond_as_placed]
foreach line $beyond {
  puts "beyond its reach as placed: $line"
}
if {[llength $beyond] > 0} {
  write_db $build/11_eco_failed.odb
  error "[llength $beyond] clock tree nets beyond their reach as placed after the ECO, first [lindex $beyond 0]"
}
puts "clock tree nets within their reach as placed after the ECO: [llength $::tree_arms] arm buffers and the tap macro branches"

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && (![info exists terminals($name)] || $terminals($name) != $count)} {
    dict set touched $name $net
  }
}
# A net can lose its wire with its pins and cells unchanged: release run
# 10's ECO touched no net by the counts above and left the net
# g_lane[0].u_mac_lane.base0_q[10] without a wire. Every net of two or more
# pins without a wire is routed as well.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO touched [dict size $touched] nets"

global_route -end_incremental -allow_congestion
global_connect

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------
# The incremental global route runs with -allow_congestion, and where it
# leaves a tile over capacity it flags that net's guides as congested, which
# the detailed router refuses outright (DRT-0352, in the route after the
# antenna diodes of the ECO trial on release run 5). The guides of such nets
# are written again unflagged, so that the detailed router takes them and
# its own markers decide; the count of flagged guides is printed.
proc clear_congested_guides {} {
  set flagged 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    set congested 0
    foreach guide $guides {
      if {[$guide isCongested]} {
        incr congested
      }
    }
    if {$congested == 0} {
      continue
    }
    incr flagged $congested
    incr nets
    set saved {}
    foreach guide $guides {
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper]]
    }
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    foreach entry $saved {
      lassign $entry layer via_layer box jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      if {$jumper} {
        $guide setIsJumper 1
      }
    }
  }
  puts "guides flagged congested: $flagged on $nets nets"
}

set eco_route_args [list \
  -droute_end_iter      64 \
  -or_seed              42 \
  -output_drc           $reports/11_eco_drc.rpt \
  -verbose              1]

if {[dict size $touched] > 0} {
  clear_congested_guides
  detailed_route {*}$eco_route_args
}

# Rerouted long nets can break the antenna rule again, and the route stage
# can leave a few nets over it: release run 10's route left 4, and its ECO,
# which touched no net, passed them on. The reroute around each round's
# diodes breaks the rule on a few other nets: release run 10's two rounds
# went from 4 nets to 5 and then 1, which sign-off failed. Each round costs
# a detailed route of about 4 minutes, and up to four are made.
for {set round 0} {$round < 4} {incr round} {
  if {[check_antennas -report_file $reports/11_eco_antennas.rpt] == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  clear_congested_guides
  detailed_route {*}$eco_route_args
}

# ----------------------------------------------------------------------------
# Diodes at the gate
# ----------------------------------------------------------------------------
# repair_antennas puts its diode where a free site turns up, and the router
# joins it to the nearest part of the net. On release run 18 the input
# sample_call[5] ran 394 um on Metal2 from its pin to hold16884/A, and the
# four diodes of the ECO's rounds, 38 to 57 um past the gate, each joined
# the earlier diodes beyond a Metal3 bridge, so that none was on the gate's
# Metal2 (ratio 762.68 against 200 after every round). A gate that still
# fails gets a diode abutting its cell, and its whole net is routed anew
# from fresh guides. On that net the new route climbed to Metal3 beside the
# gate and its diode, which left 0.8 um of Metal2 on the gate (ratio 2.10).
# Every gate of a failing net gets such a diode, not only the gates that
# the report names: the fresh route moves the violation to another gate of
# the net. On run f7's ECO, net4555 (a sg13g2_buf_16 driving three
# sg13g2_nand2_1 up to 1,500 um away) failed at one gate, took a diode
# there, and then failed at its two other gates on Metal4 (ratios 298 and
# 280 against 200), which sign-off's antenna check would fail.
proc failing_net_gates {gates} {
  set block [ord::get_db_block]
  set all {}
  foreach net_name [lsort -unique [lmap gate $gates {lindex $gate 0}]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {[dict exists $::gate_diode_pins "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        continue
      }
      lappend all [list $net_name "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $all
}
set ::gate_diode_pins [dict create]

proc failing_gates {report_file} {
  set gates {}
  set report [open $report_file r]
  while {[gets $report line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {[string match "*VIOLATED*" $line] && [lsearch -exact $gates [list $net_name $pin_name]] < 0} {
      lappend gates [list $net_name $pin_name]
    }
  }
  close $report
  return $gates
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set gate_diodes 0
for {set round 0} {$round < 2} {incr round} {
  if {[check_antennas -report_file $reports/11_eco_antennas.rpt] == 0} {
    break
  }
  set gates [failing_net_gates [failing_gates $reports/11_eco_antennas.rpt]]
  global_route -start_incremental -allow_congestion

  set diodes {}
  set gate_nets [dict create]
  foreach gate $gates {
    lassign $gate net_name pin_name
    set net  [$block findNet $net_name]
    set cell [$block findInst [string range $pin_name 0 [expr {[string last "/" $pin_name] - 1}]]]
    if {$net eq "NULL" || $cell eq "NULL"} {
      continue
    }
    lassign [$cell getLocation] x y
    set diode [odb::dbInst_create $block $diode_master eco_gate_diode_$gate_diodes]
    $diode setOrient [$cell getOrient]
    $diode setLocation [expr {$x - [$diode_master getWidth]}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set ::gate_diode_pins $pin_name 1
    lappend diodes $diode
    dict set gate_nets $net_name $net
    incr gate_diodes
  }

  # Only the new diodes move, by a few sites at most.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {20 8}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach net [dict values $gate_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  global_connect
  clear_congested_guides
  detailed_route {*}$eco_route_args
}
puts "diodes placed at failing gates: $gate_diodes"

}

if {!$skip_eco && ![design_is_routed]} {
  puts "nets without a wire after the ECO's route: routed once more"
  detailed_route {*}$eco_route_args
}

# The router's engine, run standalone over the whole design, finds any
# short that the ECO's routes missed; its nets are routed again, and a
# short left stops the stage (route_check.tcl).
source flow/scripts/route_check.tcl
set route_check [repair_routed_shorts $reports/11_eco_check_drc.rpt $eco_route_args]

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/11_eco_check.rpt

set antennas [check_antennas -report_file $reports/11_eco_antennas.rpt]
set markers 0
if {[file exists $reports/11_eco_drc.rpt]} {
  set report [open $reports/11_eco_drc.rpt r]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}

write_db  $build/11_eco.odb
write_def $build/11_eco.def
write_sdc $build/11_eco.sdc
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/11_eco.v

if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The reports time the ECO's wires as sign-off does: extracted once, and
# read back with each corner's capacitance scale.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/11_eco.spef
write_corner_spefs $build/11_eco.spef
read_corner_spefs $build/11_eco.spef
stage_reports 11_eco [list \
  setup_before_ns $setup_before hold_before_ns $hold_before \
  touched_nets [dict size $touched] drc_markers $markers antenna_nets $antennas \
  route_check_markers [dict get $route_check markers] \
  route_check_shorts_found [dict get $route_check shorts_found] route_check_rerouted_nets [dict get $route_check rerouted_nets]]
