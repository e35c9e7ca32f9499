# ============================================================================
# reset_spread.tcl : arrival spread of the FIFO reset nets at their registers
# ============================================================================
# Usage: DB=X.odb SPEF=X.slow.spef OUT=DIR openroad -exit -no_init reset_spread.tcl
# The spread is the latest late arrival less the earliest early arrival at
# the clear pins that each FIFO reset synchronizer drives, at the slow
# corner with the SDC's derates.
source flow/scripts/common.tcl
load_design $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner slow $::env(SPEF)
file mkdir $::env(OUT)

foreach side {core ring} {
  set source [get_pins -hierarchical u_ring_node.u_fifo_reset_${side}.sync_last_q*/Q]
  if {[llength $source] != 1} {
    error "reset_spread: no single synchronizer output for the $side side"
  }
  foreach delay {max min} {
    set report $::env(OUT)/${side}_${delay}.txt
    report_checks -from $source -path_delay $delay -corner slow -group_path_count 5000 \
      -endpoint_path_count 1 -format end > $report
    set arrivals($delay) {}
    set handle [open $report r]
    while {[gets $handle line] >= 0} {
      if {[regexp {/RESET_B \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> required arrival slack]} {
        lappend arrivals($delay) $arrival
      }
    }
    close $handle
  }
  set count [llength $arrivals(max)]
  if {$count == 0 || $count != [llength $arrivals(min)]} {
    error "reset_spread: $count late and [llength $arrivals(min)] early clear pins on the $side side"
  }
  set latest   [tcl::mathfunc::max {*}$arrivals(max)]
  set earliest [tcl::mathfunc::min {*}$arrivals(min)]
  puts [format "reset_spread %s: %d clear pins, %.3f to %.3f ns, spread %.3f ns" \
    $side $count $earliest $latest [expr {$latest - $earliest}]]
}
