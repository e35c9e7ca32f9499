# ============================================================================
# grt.tcl : global route and antenna repair
# ============================================================================
source flow/scripts/common.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports
load_design $build/7_cts.odb

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/scripts/reports.tcl

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------
# Metal2 carries most pin access, so global route leaves 40 % of it, and a
# fifth of Metal3, to the detailed router. On the tree of run release2
# (commit 57184e3) three iterations overflowed by 6,769 with 0.5 and 0.35,
# and by 2,025 with 0.4 and 0.2, at 35 % mean usage; what is left lies over
# the north edge of tap bank 2 and the cells east of it.
# The clock nets above the leaves (the trunk, the arms and the gates' own
# nets) run on Metal4 and Metal5. Left on Metal2 and Metal3, the wide arms
# of release run 17 jogged through up to 21 single Via2 cuts of 20 ohm
# each, 0.8 to 1.1 kohm a net, and their far ends reached 0.20 ns of slew
# at the slow corner.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
pin_access
# The commands are built as lists, since tee evaluates a braced body
# without substituting the variables in it.
tee -file $reports/8_grt_route.rpt [list \
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/8_grt_congestion.rpt]

# ----------------------------------------------------------------------------
# Timing repair with global-route parasitics
# ----------------------------------------------------------------------------
# On the first routed pass, hold at the fast corner moved from +0.010 ns
# after the tree to -0.912 ns with global-route parasitics, and the ECO on
# the extracted database then had 1,083 endpoints to repair, whose buffers
# touched 5,208 nets. Hold is therefore repaired here, on the routed clock
# wires, with a margin for the step to extracted parasitics; setup follows
# only where it fails. The new and moved cells are rerouted incrementally,
# and the slice registers stay locked throughout.
# The slice registers' masters are recorded, since a resized one no longer
# fits its locked place.
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
    lappend slices $inst
    set slice_master([$inst getName]) [$inst getMaster]
  }
}
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_design -slew_margin 10 -cap_margin 10
# Setup repair is bounded: on the tree of release run 2 it ran for over
# half an hour without moving the worst slack from -3.918 ns. It removes no
# buffers. Taking out the chains of rebuffer cells here, inside the
# incremental route, stopped the router with a segmentation fault in
# GlobalRouter::removeNet (run y1), and a single removal left an edge's
# usage below zero, which wrapped to 65,534 and stopped the repair with
# GRT-0229 (run z1). With buffering, the repair took run z2's tree from
# -1.628 to -1.225 ns, against -1.545 ns by sizing alone (run z2b).
puts [format "setup at global route before repair: %.3f ns" [worst_slack_at max slow]]
# The slice registers are held as dont-touch, as in the tree stage: free,
# the repair resized 50 of them, whose masters then had to be restored.
if {[worst_slack_at max slow] < 0.0} {
  foreach inst $slices {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_iterations 2000 \
    -skip_buffer_removal
  foreach inst $slices {
    $inst setDoNotTouch 0
  }
}
puts [format "setup at global route after repair: %.3f ns" [worst_slack_at max slow]]
repair_timing -hold -hold_margin 0.1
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
# Electrical repair puts long-wire buffers along their wires, some of them
# over the macros, further from a free row than the legalizer's default
# reach of 500 sites and 100 rows: seven such buffers stopped global route
# with DPL-0036 (run y2 and release run 3).
detailed_placement -max_displacement 1000
tee -file $reports/8_grt_incremental.rpt [list \
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $reports/8_grt_congestion_incremental.rpt]
global_connect

# ----------------------------------------------------------------------------
# Electrical repair after legalization
# ----------------------------------------------------------------------------
# Legalization moves some repair buffers far from their wires, and the
# rerouted nets then break the slew and capacitance limits: after the
# repair of run z2b a sg13g2_nand4_1 drove 0.19 pF at a slew of 3.40 ns,
# and its path missed setup by 2.65 ns where the repair had left -1.225 ns.
# A second incremental round repairs those nets.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement 1000
tee -file $reports/8_grt_incremental_electrical.rpt [list \
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $reports/8_grt_congestion_electrical.rpt]
global_connect

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------
# The last incremental route is the one that the detailed router follows,
# and its figures decide. It once reported an overflow of 65,526, a usage that
# a buffer removal had wrapped below zero (release run 3), and the netlist
# was then routed afresh; with removal left out of the repair it reads 0.
# The fresh route had cost 0.2 to 0.5 ns against the repaired incremental
# one (runs z1 and z2: -1.302 to -1.483 ns, and -1.545 to -2.089 ns, where
# a sg13g2_nand4_1 on a rerouted net drove 0.24 pF at a slew of 4.2 ns).
# The detailed route of this block takes close to an hour, so it starts
# only from a global route without overflow, and a route that warns of
# congestion (GRT-0115) counts as overflow too.
proc total_overflow {path} {
  set overflow -1
  set report [open $path r]
  set text [read $report]
  close $report
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s.*%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow < 0} {
    error "no overflow figure in $path"
  }
  if {[string match "*GRT-0115*" $text]} {
    set overflow [expr {max($overflow, 1)}]
  }
  return $overflow
}
set first_overflow  [total_overflow $reports/8_grt_route.rpt]
set repair_overflow [total_overflow $reports/8_grt_incremental.rpt]
set overflow        [total_overflow $reports/8_grt_incremental_electrical.rpt]

# The incremental route reroutes only the nets that the repair touched, so
# an overflow that it leaves stays where it is: one edge over by a single
# track stopped release run 8's stage (release run 9). The nets through
# each overflowed edge, listed in the congestion report, are touched by
# moving one of their cells a site aside and legalizing, since the
# incremental route takes only nets whose pins moved, and are routed once
# more, up to three times.
# The incremental rounds write their congestion into the first route's
# report file.
proc congested_nets {paths} {
  set names {}
  foreach path $paths {
    if {![file exists $path]} {
      continue
    }
    set report [open $path r]
    foreach line [split [read $report] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[string match net:* $source]} {
            lappend names [string range $source 4 end]
          }
        }
      }
    }
    close $report
  }
  return [lsort -unique $names]
}
for {set round 1} {$round <= 3 && $overflow > 0} {incr round} {
  set names [congested_nets [list $reports/8_grt_congestion.rpt $reports/8_grt_congestion_electrical.rpt]]
  if {[llength $names] == 0} {
    error "global route overflows by $overflow and names no net in its congestion report"
  }
  global_route -start_incremental -allow_congestion
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
        break
      }
    }
  }
  detailed_placement -max_displacement 1000
  tee -file $reports/8_grt_incremental_electrical.rpt [list \
    global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $reports/8_grt_congestion_electrical.rpt]
  set overflow [total_overflow $reports/8_grt_incremental_electrical.rpt]
  puts "overflow after rerouting [llength $names] congested nets (round $round): $overflow"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Written before antenna repair: estimating global-route parasitics after
# it stopped the stage with EST-0005 (release run 3, try 2). The diodes
# add only pin load.
estimate_parasitics -global_routing
stage_reports 8_grt [list overflow $overflow first_route_overflow $first_overflow \
  repair_route_overflow $repair_overflow]

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------
# The margin leaves room for the difference between the guides and the
# detailed route.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose -report_file_name $reports/8_grt_check.rpt
global_connect
check_antennas -report_file $reports/8_grt_antennas.rpt

write_db  $build/8_grt.odb
write_guides $build/8_grt.guide

if {$overflow > 0} {
  error "global route overflows by $overflow, see $reports/8_grt_congestion.rpt"
}
