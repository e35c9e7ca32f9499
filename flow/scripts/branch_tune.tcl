# ============================================================================
# branch_tune.tcl : tap macro branches aimed on extracted wires
# ============================================================================
# Sourced by eco.tcl once the final stage's extraction is loaded, which
# estimates and reads the extraction again after it, so that the resizer
# sees the new cells in a consistent state. The tree
# stage aims each tap macro's branch on placement estimates; release run 19
# came out with leads of 0.822 to 0.989 ns on its final extraction, since
# bank 1's read registers were clocked 0.17 ns later than estimated. Only
# the branch's own cells change here: the buffer beside the macro takes
# another size, and one cell may go in between that buffer and the macro's
# clock pin. The rest of the tree is left as the tree stage built it.

set branch_lead   0.80
set branch_window 0.05
set branch_steps  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set branch_sizes  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The read registers of a macro are the flops whose D pins its A_DOUT pins
# reach, directly or through one buffer, as at the tree stage.
proc branch_registers {macro} {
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

proc branch_arrival {inst pin} {
  set found [sta::find_pin "[$inst getName]/$pin"]
  if {$found eq "" || $found eq "NULL"} {
    error "no timing pin for [$inst getName]/$pin"
  }
  return [get_property $found arrival_max_rise]
}

proc branch_lead {macro registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [branch_arrival $register CLK]}]
  }
  return [expr {$sum / [llength $registers] - [branch_arrival $macro A_CLK]}]
}

proc branch_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

set branch_report [open $reports/11_eco_branches.rpt w]
puts $branch_report [format "%-54s %-10s %-10s %-22s %s" macro "lead before" "lead after" "buffer beside macro" "cell added"]
set branch_changes 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    continue
  }
  set registers [branch_registers $macro]
  if {[llength $registers] == 0} {
    error "no read registers found at [$macro getName]"
  }
  set pin_net [[$macro findITerm A_CLK] getNet]
  set buffer ""
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match clock_early_*_pin [$buffer getName]]} {
    error "the clock pin of [$macro getName] is not driven by its branch buffer"
  }
  set original [[$buffer getMaster] getName]
  set before_lead [branch_lead $macro $registers]
  if {abs($before_lead - $branch_lead) <= $branch_window} {
    puts $branch_report [format "%-54s %-10.3f %-10.3f %-22s %s" [$macro getName] $before_lead $before_lead $original none]
    continue
  }

  # The buffer's sizes are tried first without a cell, then, for a macro
  # clocked early, with each cell after the buffer.
  set best [list none $original [expr {abs($before_lead - $branch_lead)}]]
  foreach size $branch_sizes {
    $buffer swapMaster [branch_master $size]
    set miss [expr {abs([branch_lead $macro $registers] - $branch_lead)}]
    if {$miss < [lindex $best 2]} {
      set best [list none $size $miss]
    }
  }
  set step ""
  if {$before_lead > $branch_lead + $branch_window && [lindex $best 2] > $branch_window} {
    set name [regsub {_pin$} [$buffer getName] _step]
    set step [odb::dbInst_create $block [branch_master [lindex $branch_steps 0]] $name]
    set step_net [odb::dbNet_create $block ${name}_clk]
    $step_net setSigType CLOCK
    [$macro findITerm A_CLK] disconnect
    [$step findITerm A] connect $pin_net
    [$step findITerm X] connect $step_net
    [$macro findITerm A_CLK] connect $step_net
    lassign [$buffer getLocation] x y
    $step setLocation $x $y
    $step setPlacementStatus PLACED
    foreach cell $branch_steps {
      $step swapMaster [branch_master $cell]
      foreach size $branch_sizes {
        $buffer swapMaster [branch_master $size]
        set miss [expr {abs([branch_lead $macro $registers] - $branch_lead)}]
        if {$miss < [lindex $best 2]} {
          set best [list $cell $size $miss]
        }
      }
    }
  }

  lassign $best cell size miss
  $buffer swapMaster [branch_master $size]
  if {$step ne ""} {
    if {$cell eq "none"} {
      [$macro findITerm A_CLK] disconnect
      [$step findITerm A] disconnect
      [$step findITerm X] disconnect
      odb::dbInst_destroy $step
      odb::dbNet_destroy $step_net
      [$macro findITerm A_CLK] connect $pin_net
    } else {
      $step swapMaster [branch_master $cell]
    }
  }
  if {$cell ne "none" || $size ne $original} {
    incr branch_changes
  }
  puts $branch_report [format "%-54s %-10.3f %-10.3f %-22s %s" [$macro getName] $before_lead \
    [branch_lead $macro $registers] "$original to $size" $cell]
}
close $branch_report
puts "tap macro branches changed: $branch_changes"
