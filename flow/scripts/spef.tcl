# ============================================================================
# spef.tcl : extracted parasitics at each corner, for the final stage and ECO
# ============================================================================
# Sign-off extracts once with the kit's rules and writes each corner's SPEF
# with its capacitance unit scaled: *C_UNIT 1.12 PF at the slow corner and
# 0.88 PF at the fast one (read in the SPEF headers of release run 5).
# Release run 5's final database read -3.266 ns of setup with the flow's
# unscaled SPEF and -4.426 ns, sign-off's figure, with sign-off's. The flow's
# own extraction is written once and copied for each corner with that scale.
set ::spef_capacitance_scale {slow 1.12 fast 0.88}

proc write_corner_spefs {spef} {
  set root [file rootname $spef]
  foreach corner {slow fast} {
    set scale [dict get $::spef_capacitance_scale $corner]
    set in  [open $spef r]
    set out [open $root.$corner.spef w]
    set found 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        puts $out "*C_UNIT $scale PF"
        set found 1
        break
      }
      if {[string match {\*C_UNIT*} $line] || [string match {\*D_NET*} $line]} {
        break
      }
      puts $out $line
    }
    if {!$found} {
      close $in
      close $out
      file delete $root.$corner.spef
      error "$spef has no *C_UNIT 1 PF line ahead of its nets"
    }
    fcopy $in $out
    close $in
    close $out
  }
}

proc read_corner_spefs {spef} {
  set root [file rootname $spef]
  foreach corner {slow fast} {
    if {![file exists $root.$corner.spef]} {
      error "$root.$corner.spef is missing"
    }
    read_spef -corner $corner $root.$corner.spef
  }
}
