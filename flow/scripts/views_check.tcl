# ============================================================================
# views_check.tcl : hand-off views read back and linked in OpenROAD
# ============================================================================
# VIEW_CHECK names the session: model (the abstract and both timing models
# under a small top), physical (the physical netlist with both SPEF files and
# the func SDC) or logical (the logical netlist with the shift SDC).
set views    $::env(VIEWS_DIR)
set work     $::env(BUILD_DIR)/views_work
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set check    $::env(VIEW_CHECK)
file mkdir $work

proc fail {message} {
  puts "views_check: $message"
  puts "views_check: FAIL"
  exit 1
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  return $path
}

# An SDC that names an object the netlist does not have only warns, so any
# warning while it is read fails the check.
proc read_constraints {path} {
  set listing $::work/[file tail $path].log
  sta::redirect_file_begin $listing
  set status [catch {read_sdc [need $path]} message]
  sta::redirect_file_end
  set file [open $listing]
  set messages [read $file]
  close $file
  if {$status || [regexp -nocase {warning|error} $messages]} {
    puts "$messages$message"
    fail "[file tail $path] does not read cleanly"
  }
}

define_corners slow fast
read_lef [need $platform/lef/sg13g2_tech.lef]

# ----------------------------------------------------------------------------
# Abstract and timing models under a small top
# ----------------------------------------------------------------------------
if {$check eq "model"} {
  read_lef [need $views/eq_bank.lef]
  foreach corner {slow fast} {
    read_liberty -corner $corner [need $views/eq_bank_$corner.lib]
  }
  set master [[ord::get_db] findMaster eq_bank]
  if {$master eq "NULL" || ![$master isBlock]} {
    fail "the LEF holds no block eq_bank"
  }

  # The top has one port for every signal pin of the abstract, buses whole.
  set widths [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {[dict exists $widths $bus] ? max([lindex [dict get $widths $bus] 1], $bit + 1) : $bit + 1}]
      dict set widths $bus [list $direction $width]
    } else {
      dict set widths $name [list $direction 0]
    }
  }
  set top [open $work/views_top.v w]
  puts $top "module views_top ([join [dict keys $widths] {, }]);"
  dict for {name entry} $widths {
    lassign $entry direction width
    puts $top [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  }
  set connections [lmap name [dict keys $widths] {string cat ".$name" "($name)"}]
  puts $top "  eq_bank u_block ([join $connections {, }]);"
  puts $top "endmodule"
  close $top

  read_verilog $work/views_top.v
  link_design views_top
  set inst [[ord::get_db_block] findInst u_block]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "eq_bank"} {
    fail "u_block did not link to the abstract"
  }

  # Every signal pin of the abstract is a port of each model, the same way.
  foreach corner {slow fast} {
    set cell [get_lib_cells eq_bank_$corner/eq_bank]
    set arcs [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set port [$cell find_liberty_port [$mterm getName]]
      if {$port eq "NULL" || $port eq ""} {
        fail "[$mterm getName] is not a port of the $corner model"
      }
      if {[get_property $port direction] ne [string tolower [$mterm getIoType]]} {
        fail "[$mterm getName] is [get_property $port direction] in the $corner model"
      }
    }
    foreach arc_set [$cell timing_arc_sets] {
      dict incr arcs [$arc_set role]
    }
    puts "views_check: $corner model arcs: $arcs"
    foreach role {setup hold {Reg Clk to Q}} {
      if {![dict exists $arcs $role]} {
        fail "the $corner model has no $role arc"
      }
    }
  }

  # The models time the small top at each corner.
  create_clock -name core_clk -period 11.428 [get_ports core_clk]
  create_clock -name ring_clk -period 40.0   [get_ports ring_clk]
  set_input_delay  0 -clock core_clk [get_ports {sample_valid sample_call* sample_i* sample_q* symbol_ready}]
  set_output_delay 0 -clock core_clk [get_ports {sample_ready timing_* symbol_valid symbol_call* symbol_i* symbol_q*}]
  foreach corner {slow fast} {
    set paths [find_timing_paths -scenes $corner -path_delay min_max -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "the $corner model times no path in the small top"
    }
    foreach path $paths {
      puts [format "views_check: %s model times %s to %s" $corner \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts "views_check: abstract and models PASS"
  exit
}

# ----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ----------------------------------------------------------------------------
read_lef [need $platform/lef/sg13g2_stdcell.lef]
foreach macro $macros {
  read_lef [need $sram/lef/${macro}.lef]
}
foreach {corner cell_suffix macro_suffix} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner [need $platform/lib/sg13g2_stdcell_${cell_suffix}.lib]
  foreach macro $macros {
    read_liberty -corner $corner [need $sram/lib/${macro}_${macro_suffix}.lib]
  }
}

switch -- $check {
  physical {
    read_verilog [need $views/eq_bank_physical.v]
    link_design eq_bank
    foreach corner {slow fast} {
      read_spef -corner $corner -name $corner [need $views/eq_bank.$corner.spef]
    }
    set ::clock_tree_built 1
    read_constraints $views/eq_bank_func.sdc
    foreach corner {slow fast} {
      # A driver may stay unannotated only where it drives no load: the
      # supply ports, the tree's dummy loads and any dangling output.
      set listing $work/annotation_$corner.txt
      sta::redirect_file_begin $listing
      report_parasitic_annotation -name $corner -report_unannotated
      sta::redirect_file_end
      set unloaded 0
      set listed 0
      set file [open $listing]
      while {[gets $file line] >= 0} {
        if {![regexp {^ (\S+)$} $line -> name]} {
          continue
        }
        incr listed
        set pins {}
        if {[string first / $name] >= 0} {
          set net [get_nets -quiet -of_objects [get_pins $name]]
          if {$net ne ""} {
            set pins [get_pins -of_objects $net]
          }
        }
        if {[llength $pins] > 1} {
          close $file
          fail "$name drives a load but has no parasitics in the $corner SPEF"
        }
        incr unloaded
      }
      close $file
      set file [open $listing]
      set summary [read $file]
      close $file
      if {$listed == 0 && ![regexp {Found 0 unannotated drivers} $summary]} {
        fail "the $corner annotation report could not be read"
      }
      puts "views_check: $corner SPEF annotates every loaded net, $unloaded drivers without load"
    }
  }
  logical {
    read_verilog [need $views/eq_bank.v]
    link_design eq_bank
    set ::clock_tree_built 1
    read_constraints $views/eq_bank_shift.sdc
    puts "views_check: logical netlist, [llength [get_cells *]] cells, shift SDC read"
  }
  default {
    fail "unknown check $check"
  }
}
puts "views_check: $check PASS"
