# ============================================================================
# gen_scan_break.tcl : netlist with one register cut out of chain 3
# ============================================================================
# openroad -exit -no_init gen_scan_break.tcl, with FAULT_DATABASE naming the
# placed database and FAULT_NETLIST the netlist to write. The database file
# itself is never written.
read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

# The scan register that a net feeds, followed through repair buffers and
# hold delay cells (release run 19 put a sg13g2_dlygate4sd3_1 on scan_in[3]).
# Every buffer on the net is followed, since a register's Q can feed its
# functional loads and the next scan input through different buffers
# (trial f6 of release 1.2).
proc next_register {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [$iterm getInst]
        }
        if {[regexp {^sg13g2_(buf_|dlygate)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
          lappend next [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Walk chain 3
# ----------------------------------------------------------------------------
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set order {}
for {set step 0} {$step < 102} {incr step} {
  set register [next_register $net]
  if {$register eq ""} {
    error "chain 3 ends after $step registers"
  }
  lappend order $register
  set net [[$register findITerm Q] getNet]
}

# ----------------------------------------------------------------------------
# Cut
# ----------------------------------------------------------------------------
# Register 101 takes its scan data from the net that feeds register 100, so
# the chain is one register shorter than the chain report says.
set skipped  [lindex $order 100]
set follower [lindex $order 101]
set feed     [[$skipped findITerm SCD] getNet]
set target   [$follower findITerm SCD]
$target disconnect
$target connect $feed
puts "chain 3 now skips [$skipped getName]"

write_verilog $::env(FAULT_NETLIST)
