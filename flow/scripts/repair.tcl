# ============================================================================
# repair.tcl : timing repair steps shared by the stages after placement
# ============================================================================

# Setup repair strings chains of single-fanout rebuffer cells, each a
# sg13g2_buf_1 a few microns from the next, into paths that it then fails
# to close: after the tree of run y1, the worst setup path carried two such
# chains of 25 and 28 cells, 4.7 ns of delay in a path of 11 ns. A rebuffer
# cell belongs to a chain when it drives a single load that is another
# rebuffer cell, or is the single load of one. Repeaters on long wires are
# named otherwise and are kept. The chains are taken out and the nets that
# they leave are repaired electrically.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] ||
        ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [llength [$output getBTerms]] == 0 &&
        [string match rebuffer* [[lindex $loads 0] getName]] &&
        [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
      dict set members [$inst getName] 1
      dict set members [[lindex $loads 0] getName] 1
    }
  }
  set names [dict keys $members]
  puts "rebuffer chain cells: [llength $names]"
  # remove_buffers with no names strips every buffer, the clock tree too.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
    estimate_parasitics_again
    repair_design
  }
  return [llength $names]
}

# The parasitics estimate of the stage that calls the repair.
proc estimate_parasitics_again {} {
  if {[info exists ::parasitics_source] && $::parasitics_source eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
