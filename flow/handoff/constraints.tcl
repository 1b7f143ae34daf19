# One mode's constraints of a routed level as an integrator reads them

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/../scripts/corners.tcl

set mode $::env(MODE)
# A speed grade gives its own constraints folder in SDC_DIR.
set sdc_folder constraints/$design
if {[info exists ::env(SDC_DIR)]} {
  set sdc_folder $::env(SDC_DIR)
}
set source_file $sdc_folder/$mode.sdc
set target $::env(HANDOFF_DIR)/${design}_$mode.sdc
set helper /opt/signoff/sdc.tcl

read_db $out_dir/6_final.odb
set corners {SS FF}
read_corner_views $corners
set ::clock_tree_built 1
read_constraints $source_file
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_final.spef
}

# reference registers
# The port budgets count from the register nearest the mean clock arrival,
# which the sign-off helper finds on the layout. Its choice is written into
# the copy, so that the copy reads without the helper.
set reference_pins {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch $words -reference_pin]
  if {$at >= 0} {
    dict set reference_pins [get_name $clock] [get_full_name [lindex $words [expr {$at + 1}]]]
  }
}

proc helper_lines {} {
  global reference_pins helper design
  set lines [list \
    "# $helper, resolved on the final layout of $design" \
    "# The register nearest the mean clock arrival of each clock, as the" \
    "# sign-off helper chose it. A clock that reaches no register counts from" \
    "# its ideal edge." \
    "proc at_mean_arrival \{clock\} \{" \
    "  set reference_pins \{"]
  dict for {clock pin} $reference_pins {
    lappend lines "    $clock [list [string map {\[ \\\[ \] \\\]} $pin]]"
  }
  lappend lines \
    "  \}" \
    "  if \{\[dict exists \$reference_pins \$clock\]\} \{" \
    "    return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$reference_pins \$clock\]\]\]" \
    "  \}" \
    "  return \[list -clock \$clock\]" \
    "\}"
  return $lines
}

# sourced files
# Each source line is kept as a comment and followed by the file's text.
# A source that can't be resolved stops the run.
set helper_written 0
proc resolve {file} {
  global helper helper_written
  set handle [open $file]
  set text [read -nonewline $handle]
  close $handle
  set lines {}
  foreach line [split $text \n] {
    if {![regexp {^\s*source\s+(.+)$} $line -> argument]} {
      lappend lines $line
      continue
    }
    lappend lines "# $line"
    if {$argument eq $helper} {
      if {!$helper_written} {
        lappend lines {*}[helper_lines]
        set helper_written 1
      }
    } elseif {[regexp {^\[file join \$sdc_dir (\S+)\]$} $argument -> name]
              || [regexp {^\[file join \[file dirname \[info script\]\] ([^\]]+)\]$} $argument -> name]} {
      lappend lines {*}[resolve [file join [file dirname $file] {*}$name]]
    } else {
      error "$file: cannot resolve '$line'"
    }
  }
  return $lines
}

set lines [resolve $source_file]
set handle [open $target w]
puts $handle "# $design $mode constraints, $source_file with its sourced files resolved"
puts $handle "# The clock tree is built, so the clocks are propagated."
puts $handle "set ::clock_tree_built 1"
puts $handle ""
puts $handle [join $lines \n]
close $handle
