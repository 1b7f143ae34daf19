# ECO 2: SCRATCH made from the spare base's spare cells, in metal only

source [file dirname [info script]]/../scripts/session.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

proc um {point} {
  global dbu
  return [lmap value $point {expr {round($value * $dbu)}}]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: the start database has no $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is on no net"
  }
  return $net
}

# The first gate behind a chain of buffers
proc gate_behind {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco2: [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco2: [$inst getName] is a [[$inst getMaster] getName], not the $pattern that the stage expects"
  }
}

# nets of the register file
# The stage reads them from the structure of release 1.2's synthesized
# register file and stops if that structure is not there.
proc register {name} {
  return [find_inst "u_regfile.$name"]
}

# Address phase: data_index[k] loads through OA211(A1 = address bit after
# its hold buffers, A2 = select low, C = reset released), and ECO 1's OR4
# reads ahb_haddr[5] after its hold buffers on pin D.
set address {}
foreach bit {0 1 2} {
  set gate [gate_behind [pin_net [register "data_index\\\[$bit\\\]\$_SDFFE_PN0P_"] D]]
  expect_master $gate OA211*
  dict set address [expr {$bit + 2}] [pin_net $gate A1]
  if {$bit == 0} {
    set select_low [pin_net $gate A2]
    set reset_released [pin_net $gate C]
  }
}
dict set address 5 [pin_net [find_inst eco1_gate3] D]
set upper {}
foreach index {1 2 3 4 5 6} {
  set port_buffer [find_inst eco1_port$index]
  regexp {\[(\d+)\]} [[[pin_net $port_buffer A] getBTerms] getName] -> bit
  dict set upper $bit [pin_net $port_buffer Y]
}
if {[lsort -integer [dict keys $upper]] ne {6 7 8 9 10 11}} {
  error "eco2: ECO 1's port buffers serve ahb_haddr [dict keys $upper]"
}

# data phase: write strobe and lane 0, low active on the flops' QN
set write_low [pin_net [register {data_write$_SDFF_PN0_}] QN]
set lane0_low [pin_net [register "data_lanes\\\[0\\\]\$_SDFFE_PN0P_"] QN]

# Write data: each tap bit loads through OA211(A1 = ahb_hwdata after the
# hold buffers of the branch that feeds SCALE and the taps).
set write_data {}
for {set bit 0} {$bit < 8} {incr bit} {
  set gate [gate_behind [pin_net [register "tap1\\\[$bit\\\]\$_SDFFE_PN0P_"] D]]
  expect_master $gate OA211*
  dict set write_data $bit [pin_net $gate A1]
}

# Read data: the net of each ahb_hrdata bit behind its place and output
# buffers, and the first buffer's input that the merge gate will drive
set read_data {}
for {set bit 0} {$bit < 8} {incr bit} {
  set net [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
  set buffer NULL
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set buffer $inst
    set net [pin_net $inst A]
  }
  if {[llength [$net getITerms]] != 2} {
    error "eco2: the read data net [$net getName] of bit $bit has other loads"
  }
  dict set read_data $bit [list $net [$buffer findITerm A]]
}

# spare cells
# Each role of each cluster is a candidate, inv0 and inv1 alike. A gate
# takes the free candidate nearest to the point where it is wanted.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c\d+_(.+)$} [$inst getName] -> role]} continue
  regsub {^(flop|inv|hold)\d$} $role {\1} role
  if {$role eq "tielo"} continue
  dict lappend free $role $inst
}
set used {}
set changed_nets {}
set gate_count 0

proc take {role point} {
  global free used
  lassign [um $point] x y
  set best NULL
  set best_distance 0
  foreach inst [dict get $free $role] {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco2: no free spare $role"
  }
  dict set free $role [lsearch -all -inline -not -exact [dict get $free $role] $best]
  lappend used $best
  return $best
}

proc note_net {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_net $old
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net
}

# A spare gate: role, point, output net name and inputs by pin. Pins left
# out stay on the cluster's tie net.
proc gate {role point name inputs} {
  global block gate_count
  set inst [take $role $point]
  set output [odb::dbNet_create $block eco2_$name]
  foreach {pin net} $inputs {
    attach [$inst findITerm $pin] $net
  }
  attach [$inst findITerm Y] $output
  incr gate_count
  return $output
}

# logic
# Points in um: the address phase sits by the AHB pins at the west edge,
# the taps 70 um east, and the write control between them.
set west {8 117}
set middle {40 112}
set taps {62 114}

set flag [odb::dbNet_create $block eco2_data_scratch]
set scratch {}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set scratch $bit [odb::dbNet_create $block eco2_scratch$bit]
}

# Flag: data_scratch_next = released & (select ? word_0x20 : data_scratch).
# Each flop stores the inverse of its next state, so that QN gives it. The
# address decode has the least time, so its gates are taken first.
set outside_low_a [gate nor $west nor_h67 [list A [dict get $upper 6] B [dict get $upper 7]]]
set outside_low_b [gate nor $west nor_h89 [list A [dict get $upper 8] B [dict get $upper 9]]]
set outside_low_c [gate nor $west nor_h1011 [list A [dict get $upper 10] B [dict get $upper 11]]]
set outside_low_ab [gate ao22 $west and_h6789 [list A1 $outside_low_a A2 $outside_low_b]]
set outside_low [gate ao22 $west inside [list A1 $outside_low_ab A2 $outside_low_c]]
set low_bits_a [gate nor $west nor_h43 [list A [dict get $address 4] B [dict get $address 3]]]
set address_5_low [gate inv $west h5_low [list A [dict get $address 5]]]
set low_bits_b [gate nor $west nor_h2_h5low [list A [dict get $address 2] B $address_5_low]]
set low_bits [gate ao22 $west offset_low [list A1 $low_bits_a A2 $low_bits_b]]
set word_0x20 [gate ao22 $west word_0x20 [list A1 $low_bits A2 $outside_low]]

set select [gate inv $west select [list A $select_low]]
set flag_next [gate ao22 $west flag_next [list A1 $select A2 $word_0x20 B1 $select_low B2 $flag]]
set flag_d [gate nand $west flag_d [list A $reset_released B $flag_next]]

# Read: data bit i becomes old | (data_scratch & scratch), an OR as in the
# RTL, made as NAND(~old, NAND(data_scratch, scratch)). The inverter and
# the outer NAND sit by the read data's first buffer at the west edge, so
# that the register file's own gate keeps driving the long wire there, as
# it did in release 1.2, and the inner NAND by the SCRATCH flops, with a
# buffer for the wire to the west edge (a NAND2xp5 alone gave 348 ps slews
# there). The flag reaches the inner NANDs through two buffers of four
# loads each.
set merge_points {}
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [dict get $read_data $bit] old buffer_pin
  dict set merge_points $bit [lmap coordinate [[$buffer_pin getInst] getLocation] {expr {double($coordinate) / $dbu}}]
}
set old_low {}
set merged {}
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [dict get $read_data $bit] old buffer_pin
  set at [dict get $merge_points $bit]
  dict set old_low $bit [gate inv $at read_low$bit [list A $old]]
  dict set merged $bit [odb::dbNet_create $block eco2_read$bit]
}
for {set bit 0} {$bit < 8} {incr bit} {
  if {$bit % 4 == 0} {
    set flag_copy [gate buf $taps data_scratch_copy$bit [list A $flag]]
  }
  set shown_low [gate nand $taps shown_low$bit [list A $flag_copy B [dict get $scratch $bit]]]
  set shown_low [gate buf $taps shown_copy$bit [list A $shown_low]]
  lassign [dict get $read_data $bit] old buffer_pin
  set inst [take nand [dict get $merge_points $bit]]
  attach [$inst findITerm A] [dict get $old_low $bit]
  attach [$inst findITerm B] $shown_low
  attach [$inst findITerm Y] [dict get $merged $bit]
  incr gate_count
  attach $buffer_pin [dict get $merged $bit]
}

# Write: write_byte0 & data_scratch, with the reset released
set write_lane0 [gate nor $middle write_lane0 [list A $write_low B $lane0_low]]
set write_low_net [gate nand $middle write_scratch_low [list A $write_lane0 B $flag]]
set write_net [gate inv $middle write_scratch [list A $write_low_net]]
set reset_held [gate inv $taps reset_held [list A $reset_released]]
set load [gate nor $taps load [list A $reset_held B $write_low_net]]
set keep [gate nor $taps keep [list A $reset_held B $write_net]]

# Bits: next = load ? ahb_hwdata : (keep ? scratch : 0). Load and keep
# reach the eight AO22 through two buffers each, since a NOR2xp33 driving
# all eight gave 450 ps slews.
for {set bit 0} {$bit < 8} {incr bit} {
  set value [dict get $scratch $bit]
  if {$bit % 4 == 0} {
    set load_copy [gate buf $taps load_copy$bit [list A $load]]
    set keep_copy [gate buf $taps keep_copy$bit [list A $keep]]
  }
  set next [gate ao22 $taps next$bit [list A1 $load_copy A2 [dict get $write_data $bit] B1 $keep_copy B2 $value]]
  set d($bit) [gate inv $taps d$bit [list A $next]]
}

# Load and keep drive their two buffers through two inverters each
# Their NOR2xp33 gates sit by the taps, but the buffers nearest the taps go
# to the read merge first, so the load and keep buffers lie 20 to 40 um
# west: sign-off read 496 ps slews on keep's wire and 305 ps on load's (run
# eco2-02). Two free inverters nearest each NOR take that wire. They are
# taken after every other gate, so that no other gate changes place.
proc drive_far {net name} {
  global dbu
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set low [gate inv $point ${name}_low [list A $net]]
  set drive [gate inv $point ${name}_drive [list A $low]]
  foreach iterm $loads {
    attach $iterm $drive
  }
}
drive_far $load load
drive_far $keep keep

# flops
# The nine flops take the spare flops nearest the taps, each clocked from
# the leaf clock net of the register file flop nearest to it and on that
# flop's scan enable net.
set regfile_flops {}
foreach inst [$block getInsts] {
  if {[string match u_regfile.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend regfile_flops $inst
  }
}
# A leaf clock net takes at most three of the new flops, so that no leaf
# driver's slew or the leaf's skew moves much.
set leaf_loads {}
proc nearest_flop {inst} {
  global regfile_flops leaf_loads
  lassign [$inst getLocation] x y
  set best NULL
  foreach flop $regfile_flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {[dict exists $leaf_loads $leaf] && [dict get $leaf_loads $leaf] >= 3} continue
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

set new_flops {}
foreach {name point data output} [list data_scratch $west $flag_d $flag] {
  lappend new_flops [list $name $point $data $output]
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend new_flops [list scratch$bit $taps $d($bit) [dict get $scratch $bit]]
}
set flop_insts {}
foreach entry $new_flops {
  lassign $entry name point data output
  set flop [take flop $point]
  set neighbour [nearest_flop $flop]
  dict incr leaf_loads [[pin_net $neighbour CLK] getName]
  attach [$flop findITerm D] $data
  attach [$flop findITerm QN] $output
  attach [$flop findITerm CLK] [pin_net $neighbour CLK]
  attach [$flop findITerm SE] [pin_net $neighbour SE]
  if {![string match *leaf_clk_regfile [[pin_net $neighbour CLK] getName]]} {
    error "eco2: [$neighbour getName] is clocked from [[pin_net $neighbour CLK] getName], not a register file leaf"
  }
  lappend flop_insts [list $name $flop $neighbour]
}

# chain 162
# The nine flops join group A's top chain between the two chain flops that
# are nearest to them, in the order that makes the shortest detour.
set chain_flops {}
foreach inst $regfile_flops {
  set si [[$inst findITerm SI] getNet]
  if {$si ne "NULL"} {
    lappend chain_flops $inst
  }
}

# chain 162 in order, from its head through each flop's QN, and any
# buffers behind it, to the next SI
proc next_on_chain {flop} {
  set nets [list [pin_net $flop QN]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [pin_net $inst Y]
      }
    }
  }
  return NULL
}
set report_file [file join [file dirname $::env(ECO_START)] reports scan_chains.rpt]
set handle [open $report_file]
set report_text [read $handle]
close $handle
if {![regexp -line {^\s*162\s+a\s+(\d+)\s+(even|odd)\s+([0-9.]+)\s+(\S+) -> (\S+)$} $report_text line length - wire_um head tail]} {
  error "eco2: $report_file has no line for chain 162 of group A"
}
set chain [list [find_inst $head]]
while {[llength $chain] < 1000} {
  set next [next_on_chain [lindex $chain end]]
  if {$next eq "NULL"} break
  lappend chain $next
}
if {[llength $chain] != $length || [[lindex $chain end] getName] ne $tail} {
  error "eco2: chain 162 traces to [llength $chain] flops ending at [[lindex $chain end] getName], the report gives $length ending at $tail"
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each link of the chain is tried, with the new flops in nearest-first
# order from the link's first flop, and the one that adds least wire wins.
set spliced [lmap entry $flop_insts {lindex $entry 1}]
set best {}
for {set index 0} {$index < [llength $chain] - 1} {incr index} {
  set from [lindex $chain $index]
  set to [lindex $chain [expr {$index + 1}]]
  set left $spliced
  set order {}
  set last $from
  set added 0
  while {[llength $left]} {
    set pick [lindex $left 0]
    foreach candidate $left {
      if {[distance $last $candidate] < [distance $last $pick]} {
        set pick $candidate
      }
    }
    incr added [distance $last $pick]
    lappend order $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    set last $pick
  }
  incr added [expr {[distance $last $to] - [distance $from $to]}]
  if {![llength $best] || $added < [lindex $best 0]} {
    set best [list $added $index $order]
  }
}
lassign $best added index order
set from [lindex $chain $index]
set to [lindex $chain [expr {$index + 1}]]
set link_pin [$to findITerm SI]
set previous [pin_net $to SI]
foreach flop $order {
  attach [$flop findITerm SI] $previous
  set previous [pin_net $flop QN]
}
attach $link_pin $previous

# the chain report with chain 162's new length
set new_length [expr {$length + [llength $order]}]
set new_wire [expr {$wire_um + double($added) / $dbu}]
set new_row [format "%5d %-12s %6d %6s %9.1f  %s -> %s" 162 a $new_length [expr {$new_length % 2 ? "odd" : "even"}] $new_wire $head $tail]
set report_text [string map [list $line $new_row] $report_text]
regexp {scan flops (\d+)} $report_text -> flop_total
regsub {scan flops \d+} $report_text "scan flops [expr {$flop_total + [llength $order]}]" report_text
if {[regexp {shortest (\d+), longest (\d+), spread [0-9.]+%} $report_text summary shortest longest]} {
  set longest [expr {max($longest, $new_length)}]
  set summary_new [format "shortest %d, longest %d, spread %.1f%%" $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
  set report_text [string map [list $summary $summary_new] $report_text]
}
set handle [open $reports/scan_chains.rpt w]
puts -nonewline $handle $report_text
close $handle

# changed nets lose their wires and get global routes
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt

set handle [open $reports/eco2_rewire.rpt w]
puts $handle "start database $::env(ECO_START)"
puts $handle "spare gates used $gate_count"
puts $handle "spare flops used [llength $flop_insts]"
puts $handle "cells added 0, removed 0, moved 0"
puts $handle "nets with new pins [dict size $changed_nets]"
puts $handle [format "chain 162: %d flops, the nine between %s and %s, %.1f um of chain wire added" $new_length [$from getName] [$to getName] [expr {double($added) / $dbu}]]
puts $handle "flops:"
foreach entry $flop_insts {
  lassign $entry name flop neighbour
  puts $handle [format "  %-14s %-18s clock %s, scan enable %s (as %s)" $name [$flop getName] \
    [[pin_net $flop CLK] getName] [[pin_net $flop SE] getName] [$neighbour getName]]
}
puts $handle "spare cells used:"
foreach inst $used {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $handle "  [$inst getName] [[$inst getMaster] getName] [join $pins { }]"
}
puts $handle "nets with new pins:"
foreach name [lsort [dict keys $changed_nets]] {
  puts $handle "  $name"
}
close $handle
puts [exec head -7 $reports/eco2_rewire.rpt]

write_db $out_dir/5_1_patch.odb
