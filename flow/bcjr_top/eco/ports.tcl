# bcjr_top ECO: hold margin at the input ports, sourced by the mode hooks
#
# The port budgets count from the mean clock arrival at the registers. At
# this level that mean covers the top's own registers only, since the
# partitions are timed by their views, while flat timing of the whole
# block counts every partition flop too. In shift the flops of the two
# partitions on a group arrive well before the top's own flops of the
# group (flat run of top-route-05: the mean of group C at 848 ps at SS,
# the top's chain heads at 1,011 ps), so a scan input that met hold here
# missed it flat by 30.8 ps. For the repair in the ECO's sessions, and
# only there, each input's fastest arrival counts from the earlier of the
# two means, less a fixed margin for the new route; the sign-off
# constraints are not changed.

# The reference pin that the mode's constraints chose for the clock.
proc sdc_reference {clock} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] != 1} {
    error "ports: expected one reference register for $clock in the constraints, found [llength $names]"
  }
  return [list -clock $clock -reference_pin $::clock_arrival::chosen([lindex $names 0])]
}

# The partition flops' clock, in seconds at a corner: their clock pin's
# arrival and the midpoint of the least and greatest insertion that the
# partition's view states.
proc view_insertion {corner} {
  global block_views
  set handle [open $block_views/bcjr_part_$corner.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "ports: no ${kind}_clock_tree_path in the partition's $corner view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-12}]
}

# How far, in ps, the partitions' flops of the clock arrive before the
# mean of the top's own registers, at the worse corner; never below 0.
proc partition_lead {clock partitions} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "ports: $clock has no propagated arrival"
  }
  set lead 0.0
  dict for {corner mean} $means {
    set sum 0.0
    foreach partition $partitions {
      set pin [get_pins $partition/clk]
      set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $at $name $corner]} {
        error "ports: no $name arrival at $partition/clk at $corner"
      }
      set sum [expr {$sum + [dict get $at $name $corner] + [view_insertion $corner]}]
    }
    set lead [expr {max($lead, ($mean - $sum / [llength $partitions]) * 1e12)}]
  }
  return $lead
}

# Moves the inputs' fastest arrival earlier by the partitions' lead and
# the margin, for this session's hold repair.
proc input_hold_margin {clock partitions ports margin} {
  set lead [partition_lead $clock $partitions]
  set_input_delay {*}[sdc_reference $clock] -min [expr {-($lead + $margin)}] $ports
  puts [format "eco: %d inputs on %s repaired for hold from %.1f ps before the top's mean (partitions %.1f ps, margin %.1f ps)" \
    [llength $ports] $clock [expr {$lead + $margin}] $lead $margin]
}
