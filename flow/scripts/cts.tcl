# ============================================================================
# cts.tcl : clock trees, early tap macro clocks and timing repair
# ============================================================================
source flow/scripts/common.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports
load_design $build/6_place.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ----------------------------------------------------------------------------
# Slice registers
# ----------------------------------------------------------------------------
# The slices were placed and locked before global placement. Their places
# are recorded here and compared after repair and legalization.
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
    lappend slices $inst
    set slice_place([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
  }
}

# Repair may resize a slice register, whose locked place then no longer
# fits its row. Each one gets its recorded master back.
foreach inst $slices {
  set slice_master([$inst getName]) [$inst getMaster]
}
proc restore_slice_masters {slices} {
  set restored 0
  foreach inst $slices {
    set master $::slice_master([$inst getName])
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "slice registers given their masters back: $restored"
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis shares one tie cell among every constant pin, over a thousand
# of them across the whole die, which breaks the fanout limit and crowds
# global routing. Each pin gets a tie cell of its own beside it.
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI

# A tie cell for each pin put 1,459 tie cells in the block (release run 6):
# 1,146 under the macros' test inputs, which sit side by side along each
# macro's edge, and 313 on the reset pins of flops that have no reset.
# Pins within 40 um of each other share one tie cell, up to the fanout
# limit of 8, placed at their centre.
proc pin_xy {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set tie_pins [dict create]
foreach tie [$block getInsts] {
  set master [[$tie getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          dict lappend tie_pins $master [concat [pin_xy $load] [list $load]]
        }
      }
    }
  }
}
set reach [expr {40 * $dbu}]
set ties_removed 0
dict for {master members} $tie_pins {
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  while {[llength $members] > 0} {
    lassign [lindex $members 0] first_x first_y keeper_pin
    set cluster {}
    set rest {}
    foreach member $members {
      lassign $member x y pin
      if {[llength $cluster] < 8 && abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lappend cluster $member
      } else {
        lappend rest $member
      }
    }
    set members $rest
    set keeper_net [$keeper_pin getNet]
    set sum_x 0
    set sum_y 0
    foreach member $cluster {
      lassign $member x y pin
      incr sum_x $x
      incr sum_y $y
      set net [$pin getNet]
      if {$net eq $keeper_net} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      $pin disconnect
      odb::dbNet_destroy $net
      $pin connect $keeper_net
      incr ties_removed
    }
    foreach iterm [$keeper_net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      }
    }
  }
}
puts "tie cells shared away: $ties_removed"

# ----------------------------------------------------------------------------
# Ties and enables
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------
# The read registers of a macro are the flops whose D pins its A_DOUT pins
# reach, directly or through one buffer.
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

# ----------------------------------------------------------------------------
# Tap macro clocks
# ----------------------------------------------------------------------------
# The tap macros are taken off core_clk while the tree is built, so that the
# builder does not balance them with the registers. They are hung on early
# branches of the finished tree below.
set tap_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    set clock_pin [$inst findITerm A_CLK]
    if {[[$clock_pin getNet] getName] ne "core_clk"} {
      error "[$inst getName]/A_CLK is not on core_clk"
    }
    $clock_pin disconnect
    lappend tap_macros $inst
  }
}

# ----------------------------------------------------------------------------
# Designed tree
# ----------------------------------------------------------------------------
repair_clock_inverters
source flow/scripts/clock_tree.tcl
set ::tree_boxes [tree_obstacles]
set ::tree_macro_boxes [macro_boxes]
set ::tree_cells {}
set ::tree_gates {}
set ::tree_plan [dict create]
set ::tree_upper_nets {}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] $inst
  }
}
set gates [lmap name [lsort [dict keys $gates]] {dict get $gates $name}]
puts "clock gates: [llength $gates], clones: [clone_gates $gates]"

foreach clock_name {core_clk ring_clk} {
  set sinks {}
  foreach iterm [net_loads [[$block findBTerm $clock_name] getNet]] {
    if {![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  set prefix [lindex [split $clock_name _] 0]
  puts "$clock_name: [llength $sinks] ungated sinks under [matched_elements \
    [[$block findBTerm $clock_name] getNet] $sinks clock_${prefix}_free] open gates"
}

foreach gate $::tree_gates {
  local_tree $gate
}
foreach clock_name {core_clk ring_clk} {
  build_clock $clock_name clock_[lindex [split $clock_name _] 0]
}

# A failed legalization leaves its database for inspection.
proc legalize {stage} {
  if {[catch {detailed_placement -max_displacement 1000} message]} {
    write_db $::env(BUILD_DIR)/${stage}_failed.odb
    error "detailed placement failed: $message"
  }
}
legalize 7_cts_tree
set_propagated_clock [all_clocks]
puts "arm buffers resized for balance: [balance_levels clock_core]"

# Displacement of the tree cells from their planned places. The tree cells
# are then fixed, so that later stages hold them as they hold the slices.
set moves {}
foreach inst [concat $::tree_cells $::tree_gates] {
  lassign [dict get $::tree_plan [$inst getName]] x y
  set box [$inst getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  lappend moves [expr {double($dx + $dy) / $dbu}]
  $inst setPlacementStatus FIRM
}
set moves [lsort -real $moves]
puts [format "tree cells: %d, legalized moves median %.1f um, largest %.1f um" [llength $moves] \
  [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early branches for the tap macros
# ----------------------------------------------------------------------------
# Each tap macro's clock pin should switch about 0.8 ns ahead of the read
# registers at its data pins. The macro gets a branch buffer of its own,
# driven from a nearby net of the core_clk tree above the gates that
# switches earlier than that, and delay cells between the net and the
# buffer make up the rest. Taking the net whose arrival came nearest the
# target from anywhere in the core gave leads of -0.02 to 1.52 ns, since a
# far net's wire to the buffer added up to 2 ns (release run 2). Each
# branch is aimed at its own bank's read registers, as clocked on the tree
# as built, less the planned lead.
# The branches are aimed 0.10 ns long of the specification's 0.8 ns. The
# ECO's branch step (branch_tune.tcl) reads the final extraction and can
# take a long lead down with a step cell, but can only resize the buffer
# for a short one. Against the final extraction this stage's estimate has
# erred from -0.103 to +0.155 ns at a bank, and it builds leads up to 0.02
# ns short of its aim (release run 20: 0.782 to 0.838 ns for 0.80). Aimed at
# 0.90, the shortest extracted lead comes to about 0.90 - 0.02 - 0.103 =
# 0.777 ns, above the step's window (0.75 ns) and the specification's floor
# (0.7 ns), and the longest to about 0.90 + 0.04 + 0.155 = 1.095 ns, which
# the step's cells (up to 0.37 ns) bring back into the window.
set macro_lead   0.90
set buffer_delay 0.18

proc sta_pin {inst pin} {
  set found [sta::find_pin "[$inst getName]/$pin"]
  if {$found eq "" || $found eq "NULL"} {
    error "no timing pin for [$inst getName]/$pin"
  }
  return $found
}

proc arrival {inst pin} {
  return [get_property [sta_pin $inst $pin] arrival_max_rise]
}

# Nets of the tree above the clock gates, reached through buffers only.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Each candidate net is taken where its loads stand, at the end of its arm.
# Only the trunk and the first level serve: a branch from a lower level
# arrives too late once its wire to the macro is counted (run b13).
set candidates {}
foreach net [lrange [tree_nets [$block findNet core_clk]] 1 end] {
  if {![regexp {^clock_core_(trunk|l1)_} [$net getName]]} {
    continue
  }
  # The trunk's end net, which drives the first-level arms, takes no
  # branch: with the state macros on the pin escape channel the trunk grew
  # to 2,016 um, and in trial f1 a branch on that net left the arms' inputs
  # at 0.165 ns of slew on the final extraction (slow corner).
  set arm_loads [lmap load [net_loads $net] {
    regexp {^clock_core_l1_[0-9]+_0$} [[$load getInst] getName]
  }]
  if {1 in $arm_loads} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set end [items_centre [sink_items [net_loads $net]]]
      lappend candidates [list $net [arrival [$iterm getInst] X] $end]
    }
  }
}

# The trunk's first net takes branches up to the fanout limit; every other
# candidate net takes one. In run f6 the trunk's first net carried four
# branches and read 0.096 ns of slew at its far end at the slow corner on
# the final extraction (its 677 um of wire extracted at 0.058 pF), while
# the trunk's second net, with two, reached 0.142 ns (0.116 pF for 672 um),
# against the aim of 0.140 ns for every tree net.
proc branch_room {candidate} {
  lassign $candidate net
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {[$net getName] eq "clock_core_trunk_0_clk"} {
    return [expr {$loads < 8}]
  }
  set branches 0
  foreach load [net_loads $net] {
    if {[string match clock_early_* [[$load getInst] getName]]} {
      incr branches
    }
  }
  return [expr {$loads < 8 && $branches == 0}]
}

set early [open $reports/7_cts_macro_clocks.rpt w]
puts $early [format "%-56s %9s %9s %-28s %9s %9s %9s %s" macro registers target tree_net \
  net_arrival macro lead delay_cells]
set early_rows {}
foreach macro $tap_macros {
  set registers [read_registers $macro]
  if {[llength $registers] == 0} {
    error "no read registers found at [$macro getName]"
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [arrival $register CLK]}]
  }
  set register_arrival [expr {$sum / [llength $registers]}]
  set target [expr {$register_arrival - $macro_lead}]

  set clock_box [[$macro findITerm A_CLK] getBBox]
  set x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]

  # Only nets that end near the macro's clock pin are taken, only those
  # whose branch, a buffer for each reach of wire and one beside the macro,
  # arrives before the target, so that delay cells can make up the
  # difference, and only those with room for one more load under the
  # fanout limit. Of those the latest is taken; the radius widens until one
  # is found. The first branch buffer stands at the end of the tree net, so
  # that the tree net keeps its load.
  set reach [tree_reach 16.0]
  set earliest ""
  set best ""
  foreach radius {300 600 1200 5000} {
    set best_arrival -1e9
    foreach candidate $candidates {
      lassign $candidate net net_arrival end
      lassign $end driver_x driver_y
      set distance [route_length $end [list $x $y]]
      set stages [expr {int(ceil(max($distance, 1.0) / $reach)) + 1}]
      set branch_arrival [expr {$net_arrival + $stages * $buffer_delay}]
      set room [branch_room $candidate]
      if {$room && ($earliest eq "" || $branch_arrival < [lindex $earliest 3])} {
        set earliest [concat $candidate [list $branch_arrival]]
      }
      if {$distance <= $radius && $branch_arrival <= $target && $branch_arrival > $best_arrival && $room} {
        set best_arrival $branch_arrival
        set best $candidate
      }
    }
    if {$best ne ""} {
      break
    }
  }
  # Where no branch can arrive by the target, the earliest is taken and its
  # lead falls short, as the report below shows.
  if {$best eq "" && $earliest eq ""} {
    error "no tree net has room for the branch of [$macro getName]"
  }
  if {$best eq ""} {
    puts "no tree net switches early enough for [$macro getName], the earliest branch is taken"
    set best [lrange $earliest 0 2]
  }
  lassign $best net net_arrival end

  # The branch runs from the end of the tree net to a buffer beside the
  # macro, with repeaters within the slew reach, so that its long wire is a
  # net above the leaves, on Metal4 and Metal5, and the macro pin's own net
  # is short. In release run 18 one buffer drove the macro pin, and its
  # 1,137 um leaf net stayed on Metal2 and Metal3 (0.209 ns of slew).
  set name clock_early_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  set length [route_length $end [list $x $y]]
  set repeaters [expr {max(0, int(ceil($length / [tree_reach 16.0])) - 1)}]
  set first_cell [llength $::tree_cells]
  set output [buffer_run $net $end [list $x $y] $repeaters 8.0 $name {} [route_order $end [list $x $y]]]
  set pin_net [tree_buffer $output sg13g2_buf_8 ${name}_pin $x $y]
  [$macro findITerm A_CLK] connect $pin_net
  set pin_buffer($macro) [lindex $::tree_cells end]
  set chain_head($macro) [lindex $::tree_cells $first_cell]
  set chain_cells($macro) {}
  set macro_target($macro) [expr {$register_arrival - $macro_lead}]
  lappend early_rows [list $macro $register_arrival $target [$net getName] $net_arrival]
}

# Delay cells go in ahead of each macro's branch while the macro's clock
# arrives more than 0.3 ns before its target. Each round adds at most one
# cell to each branch, the longest whose delay leaves 0.1 ns of the
# shortfall; the delays are those measured in the branches at the slow
# corner on the fitted clock wires (run b22).
set delay_cells {
  sg13g2_dlygate4sd3_1 0.69
  sg13g2_dlygate4sd2_1 0.37
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2         0.15
}
proc insert_ahead {macro master} {
  set head $::chain_head($macro)
  set input [[$head findITerm A] getNet]
  set name [$head getName]_d[llength $::chain_cells($macro)]
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set wire [odb::dbNet_create [ord::get_db_block] ${name}_clk]
  $wire setSigType CLOCK
  [$head findITerm A] disconnect
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $wire
  [$head findITerm A] connect $wire
  lassign [$head getLocation] head_x head_y
  $cell setLocation $head_x $head_y
  $cell setPlacementStatus PLACED
  set ::chain_head($macro) $cell
  lappend ::chain_cells($macro) $master
  return $cell
}

for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach macro $tap_macros {
    set shortfall [expr {$macro_target($macro) - [arrival $macro A_CLK]}]
    if {$shortfall <= 0.3} {
      continue
    }
    foreach {master delay} $delay_cells {
      if {$delay <= $shortfall - 0.1} {
        insert_ahead $macro $master
        incr added
        break
      }
    }
  }
  if {$added == 0} {
    break
  }
}

# The last step is chosen by trial: each branch takes the trim cell (or
# none) and the size of its buffer beside the macro whose estimate lands
# nearest its target.
set trim_cells {none sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
set pin_sizes  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach macro $tap_macros {
  set after($macro) $chain_head($macro)
  set trim($macro) [insert_ahead $macro sg13g2_buf_2]
  set trim_net($macro) [[$trim($macro) findITerm X] getNet]
  set source_net($macro) [[$trim($macro) findITerm A] getNet]
}
proc bypass_trim {macro bypass} {
  set input [$::after($macro) findITerm A]
  $input disconnect
  $input connect [expr {$bypass ? $::source_net($macro) : $::trim_net($macro)}]
}
foreach trim_master $trim_cells {
  foreach pin_master $pin_sizes {
    foreach macro $tap_macros {
      if {$trim_master eq "none"} {
        bypass_trim $macro 1
      } else {
        $trim($macro) swapMaster [[ord::get_db] findMaster $trim_master]
      }
      $pin_buffer($macro) swapMaster [[ord::get_db] findMaster $pin_master]
    }
    estimate_parasitics -placement
    foreach macro $tap_macros {
      set miss [expr {abs($macro_target($macro) - [arrival $macro A_CLK])}]
      if {![info exists trim_best($macro)] || $miss < [lindex $trim_best($macro) 2]} {
        set trim_best($macro) [list $trim_master $pin_master $miss]
      }
      if {$trim_master eq "none"} {
        bypass_trim $macro 0
      }
    }
  }
}
foreach macro $tap_macros {
  lassign $trim_best($macro) trim_master pin_master miss
  if {$trim_master eq "none"} {
    bypass_trim $macro 1
    [$trim($macro) findITerm A] disconnect
    [$trim($macro) findITerm X] disconnect
    odb::dbNet_destroy $trim_net($macro)
    odb::dbInst_destroy $trim($macro)
    set chain_head($macro) $after($macro)
    set chain_cells($macro) [lrange $chain_cells($macro) 0 end-1]
  } else {
    $trim($macro) swapMaster [[ord::get_db] findMaster $trim_master]
    lset chain_cells($macro) end $trim_master
  }
  $pin_buffer($macro) swapMaster [[ord::get_db] findMaster $pin_master]
  lappend chain_cells($macro) pin:$pin_master
}
# The chains are legalized with the repair cells below.

# The lead as built, with the new buffers in the parasitics.
estimate_parasitics -placement
foreach row $early_rows {
  lassign $row macro register_arrival target net_name net_arrival
  set macro_arrival [arrival $macro A_CLK]
  puts $early [format "%-56s %9.3f %9.3f %-28s %9.3f %9.3f %9.3f %s" [$macro getName] \
    $register_arrival $target $net_name $net_arrival $macro_arrival \
    [expr {$register_arrival - $macro_arrival}] [join $chain_cells($macro) ,]]
}
close $early

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

source flow/scripts/reports.tcl
source flow/scripts/repair.tcl
lassign [clock_pin_figures core_clk] count low high mean slew
puts [format "tree built: core_clk latency %.3f to %.3f ns, setup %.3f ns (slow), hold %.3f ns (fast)" \
  $low $high [worst_slack_at max slow] [worst_slack_at min fast]]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Gates without a strong size, such as sg13g2_nand4_1 and sg13g2_a22oi_1,
# stay within the slew limit of 2.5 ns on wires of 0.1 pF and lose 1 to 2 ns
# each there. The per-call reductions of the sample port passed six such
# stages, 7.4 ns of a path that missed by 0.849 ns at global route (trial
# 10a), and setup repair left them. Those nets are repaired first to 30 %
# of the slew limit.
repair_design -slew_margin 70
puts [format "setup after repair to 30 %% of the slew limit: %.3f ns" [worst_slack_at max slow]]

# Both corners are loaded, so setup is repaired at the slow corner and hold
# at both. The hold margin covers the gap between placement estimates and
# extracted parasitics. CTS_REPAIR_TNS sets the share of failing setup
# endpoints that are repaired (0 skips the repair), since a design that
# misses by whole nanoseconds can spend hours here.
# A resized slice register at its locked place ran past its row end
# (DPL-0033 on tap_rd_q[383] in the first run of this tree). The slice
# registers are held as dont-touch during setup repair, as in placement.
# Hold repair cannot buffer a dont-touch driver (RSZ-3009), so it runs
# free, and any slice register that it resized gets its master back.
foreach inst $slices {
  $inst setDoNotTouch 1
}
set repair_tns [expr {[info exists ::env(CTS_REPAIR_TNS)] ? $::env(CTS_REPAIR_TNS) : 100}]
# The rebuffer chains that the first pass leaves are taken out, and a
# second pass repairs what is left by sizing and pin swaps alone.
if {$repair_tns > 0} {
  repair_timing -setup -setup_margin 0.0 -repair_tns $repair_tns
  puts [format "setup after the first repair: %.3f ns" [worst_slack_at max slow]]
  if {[remove_rebuffer_chains] > 0} {
    puts [format "setup without the rebuffer chains: %.3f ns" [worst_slack_at max slow]]
    repair_timing -setup -setup_margin 0.0 -repair_tns $repair_tns -skip_buffering
  }
  puts [format "setup after repair: %.3f ns" [worst_slack_at max slow]]
}
foreach inst $slices {
  $inst setDoNotTouch 0
}
if {![info exists ::env(CTS_REPAIR_HOLD)] || $::env(CTS_REPAIR_HOLD)} {
  repair_timing -hold -hold_margin 0.08
}
restore_slice_masters $slices

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
legalize 7_cts
check_placement -verbose -report_file_name $reports/7_cts_check.rpt
global_connect

# No last-level arm or tap macro branch net leaves the stage beyond its reach
# on the legal places of its cells (tree_beyond_as_placed).
set beyond [tree_beyond_as_placed]
foreach line $beyond {
  puts "beyond its reach as placed: $line"
}
if {[llength $beyond] > 0} {
  write_db $build/7_cts_failed.odb
  error "[llength $beyond] clock tree nets beyond their reach as placed, first [lindex $beyond 0]"
}
puts "clock tree nets within their reach as placed: last-level arms and tap macro branches"

set moved {}
foreach inst $slices {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} ||
      [concat [$inst getLocation] [$inst getOrient]] ne $slice_place([$inst getName])} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved] > 0} {
  puts [join $moved "\n"]
  error "repair or legalization moved [llength $moved] slice registers"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
stage_reports 7_cts

write_db  $build/7_cts.odb
write_sdc $build/7_cts.sdc
