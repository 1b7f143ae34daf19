# ECO 3: status crossings kept through a fabric reset, and FRAMES filtered,
# made from the spare cells of release 2.1's top in metal only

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

proc location_um {inst} {
  global dbu
  return [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco3: the start database has no $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco3: [$inst getName]/$pin is on no net"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFFH|ASYNC_DFFH|DFFL|DHL|DLL)} [master_of $inst]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# fabric reset nets
# Test mode's bypass forms the fabric reset from rst_fabric_n, the
# synchronizer and test_mode in an AO21 (high when released) and an AOI21
# (low when released). Every net that those reach through buffers and
# inverters carries the reset, and its value once released is recorded.
set port_net [[$block findBTerm rst_fabric_n] getNet]
set reset_value {}
set nets [list $port_net]
set roots {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match u_reset_sync_fabric* [$inst getName]]} continue
    if {[is_repeater $inst]} {
      lappend nets [pin_net $inst Y]
    } elseif {[string match AOI21* [master_of $inst]]} {
      lappend roots [list [pin_net $inst Y] 0]
    } elseif {[string match AO21* [master_of $inst]]} {
      lappend roots [list [pin_net $inst Y] 1]
    } else {
      error "eco3: rst_fabric_n reaches [$inst getName] ([master_of $inst]), not the bypass's AO21 and AOI21"
    }
  }
}
if {[llength $roots] < 2} {
  error "eco3: rst_fabric_n reaches [llength $roots] bypass gates, expected the AO21 and the AOI21"
}
while {[llength $roots]} {
  set roots [lassign $roots entry]
  lassign $entry net value
  if {[dict exists $reset_value [$net getName]]} continue
  dict set reset_value [$net getName] $value
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend roots [list [pin_net $inst Y] $value]
    } elseif {[string match INV* [master_of $inst]]} {
      lappend roots [list [pin_net $inst Y] [expr {1 - $value}]]
    }
  }
}

# status registers that lose the fabric reset
# Both flops of each status synchronizer and the pass filter. Synthesis
# names the second flop of a single-bit synchronizer after its output
# (u_regfile.core_reset_sync), and the core side's source flops take the
# synchronizers' d names and stay as they are.
# The database escapes the brackets of instance names, which the patterns
# below read plain.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set status_flops {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match SDFH* [master_of $inst]]} continue
  if {[regexp {^u_regfile\.(u_sync_(core_reset|idle|overflow)\.meta|gen_sync_(pass|frames)\[\d\]\.u_sync\.(meta|q))\$} $name] ||
      [regexp {^u_regfile\.(core_reset_sync|core_idle_sync|overflow_sync)\$} $name] ||
      [regexp {^u_regfile\.pass_(last|stable)\[\d\]\$} $name]} {
    lappend status_flops $inst
  }
}
if {[llength $status_flops] != 30} {
  error "eco3: found [llength $status_flops] status flops, expected 30"
}
set status_names [lmap inst $status_flops {$inst getName}]

# The combinational cone behind each D pin, back to registers and ports.
# Every input on a reset net is tied to the value that the net has once the
# reset is released, so the gate then computes the register's next state
# without the reset. No gate that takes a tie may reach any other register.
set ties {}
set cone_gates {}
foreach flop $status_flops {
  set nets [list [pin_net $flop D]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]
    if {[is_flop $gate]} continue
    dict set cone_gates [$gate getName] $gate
    foreach iterm [input_iterms $gate] {
      set input [$iterm getNet]
      if {[dict exists $reset_value [$input getName]]} {
        dict set ties "[$gate getName]/[[$iterm getMTerm] getName]" [list $iterm [dict get $reset_value [$input getName]]]
      } else {
        lappend nets $input
      }
    }
  }
}
if {[dict size $ties] == 0} {
  error "eco3: no reset input found in the status flops' cones"
}

proc reaches_only_status {gate} {
  global status_names
  set nets [list [pin_net $gate [[[output_iterm $gate] getMTerm] getName]]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        if {[$inst getName] ni $status_names || [[$iterm getMTerm] getName] ne "D"} {
          return 0
        }
      } else {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return 1
}
foreach key [dict keys $ties] {
  lassign [dict get $ties $key] iterm value
  if {![reaches_only_status [$iterm getInst]]} {
    error "eco3: $key is on the fabric reset but its gate reaches a register other than the status flops"
  }
}

# spare cells
# Each role of each cluster is a candidate, inv0 and inv1 alike. A gate
# takes the free candidate nearest to the point where it is wanted. A
# cluster's tie net is low, and a spare inverter on it gives a high.
set free {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+)_(.+)$} [$inst getName] -> cluster role]} continue
  regsub {^(flop|inv|hold)\d$} $role {\1} role
  if {$role eq "tielo"} {
    dict set tie_nets $cluster [pin_net $inst L]
    continue
  }
  # a spare that ECO 2 took drives a net
  if {[[output_iterm $inst] getNet] ne "NULL"} continue
  dict lappend free $role $inst
}
if {![dict size $tie_nets]} {
  error "eco3: the start database has no spare clusters"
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
    error "eco3: no free spare $role"
  }
  dict set free $role [lsearch -all -inline -not -exact [dict get $free $role] $best]
  lappend used $best
  return $best
}

# Two spares taken together: the free first_role nearest to the point,
# weighed with weight times the distance to the nearest free second_role,
# so that the wire between them, which a weak gate drives, stays short.
# Returns both.
proc take_pair {first_role second_role point weight} {
  global free used
  lassign [um $point] x y
  set best {}
  set best_cost 0
  foreach first [dict get $free $first_role] {
    lassign [$first getLocation] fx fy
    set partner NULL
    set partner_distance 0
    foreach second [dict get $free $second_role] {
      if {$second eq $first} continue
      lassign [$second getLocation] sx sy
      set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
      if {$partner eq "NULL" || $distance < $partner_distance} {
        set partner $second
        set partner_distance $distance
      }
    }
    if {$partner eq "NULL"} continue
    set cost [expr {abs($fx - $x) + abs($fy - $y) + $weight * $partner_distance}]
    if {![llength $best] || $cost < $best_cost} {
      set best [list $first $partner]
      set best_cost $cost
    }
  }
  if {![llength $best]} {
    error "eco3: no free pair of spare $first_role and $second_role"
  }
  lassign $best first second
  dict set free $first_role [lsearch -all -inline -not -exact [dict get $free $first_role] $first]
  dict set free $second_role [lsearch -all -inline -not -exact [dict get $free $second_role] $second]
  lappend used $first $second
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
# out stay on the cluster's tie net. wire_gate does the same for a spare
# that was taken before.
proc wire_gate {inst name inputs} {
  global block gate_count
  set output [odb::dbNet_create $block eco3_$name]
  foreach {pin net} $inputs {
    attach [$inst findITerm $pin] $net
  }
  attach [output_iterm $inst] $output
  incr gate_count
  return $output
}

proc gate {role point name inputs} {
  return [wire_gate [take $role $point] $name $inputs]
}

# the place of the cell that drives a net, in um
proc driver_point {net} {
  return [location_um [[driver_of $net] getInst]]
}

proc nearest_cluster {point} {
  global tie_nets dbu
  lassign [um $point] x y
  set best ""
  foreach {cluster net} $tie_nets {
    set driver [[driver_of $net] getInst]
    lassign [$driver getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  return $best
}

# ties
# A low goes to the nearest cluster's tie net. A high comes from a spare
# inverter on the tie net of the cluster nearest to that inverter, one for
# at most four pins within 20 um of it, so that no tie wire is long and
# few of the west clusters' inverters, which ECO 2 left short, are taken.
set high_nets {}
proc high_net {point} {
  global high_nets tie_nets dbu
  lassign [um $point] x y
  for {set index 0} {$index < [llength $high_nets]} {incr index} {
    lassign [lindex $high_nets $index] net count
    lassign [[[driver_of $net] getInst] getLocation] ix iy
    if {$count < 4 && abs($ix - $x) + abs($iy - $y) <= 20 * $dbu} {
      lset high_nets $index [list $net [expr {$count + 1}]]
      return $net
    }
  }
  set inst [take inv $point]
  set cluster [nearest_cluster [location_um $inst]]
  set net [wire_gate $inst tie_high[llength $high_nets] [list A [dict get $tie_nets $cluster]]]
  lappend high_nets [list $net 1]
  return $net
}

set tie_report {}
foreach key [lsort [dict keys $ties]] {
  lassign [dict get $ties $key] iterm value
  set point [location_um [$iterm getInst]]
  if {$value == 0} {
    set net [dict get $tie_nets [nearest_cluster $point]]
  } else {
    set net [high_net $point]
  }
  attach $iterm $net
  lappend tie_report [format "  %-48s %d  %s" $key $value [$net getName]]
}

# clocks and scan enables of the new flops
# Each new flop is clocked from the leaf clock net of the register file
# flop nearest to it and takes that flop's scan enable net. A leaf takes
# at most two spare flops of this stage, and none if ECO 2's already hold
# three, so that no leaf's wire grows much: in run eco3-01 three new flops
# spread over 45 um on one leaf gave 65.4 ps of clock pin slew at TT,
# against sign-off's 60 ps.
set regfile_flops {}
foreach inst [$block getInsts] {
  if {[string match u_regfile.* [$inst getName]] && [string match SDFH* [master_of $inst]]} {
    lappend regfile_flops $inst
  }
}
set leaf_loads {}
set new_loads {}
foreach inst [$block getInsts] {
  if {[string match spare_c*_flop* [$inst getName]] && [[output_iterm $inst] getNet] ne "NULL"} {
    dict incr leaf_loads [[pin_net $inst CLK] getName]
  }
}

proc nearest_flop {inst} {
  global regfile_flops leaf_loads new_loads
  lassign [$inst getLocation] x y
  set best NULL
  foreach flop $regfile_flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![string match *leaf_clk_regfile $leaf]} continue
    if {[dict exists $leaf_loads $leaf] && [dict get $leaf_loads $leaf] >= 3} continue
    if {[dict exists $new_loads $leaf] && [dict get $new_loads $leaf] >= 2} continue
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco3: no register file leaf has room for another flop"
  }
  return $best
}

set flop_insts {}
proc new_flop {name flop data} {
  global block flop_insts leaf_loads new_loads
  set neighbour [nearest_flop $flop]
  dict incr leaf_loads [[pin_net $neighbour CLK] getName]
  dict incr new_loads [[pin_net $neighbour CLK] getName]
  set output [odb::dbNet_create $block eco3_$name]
  attach [$flop findITerm D] $data
  attach [$flop findITerm QN] $output
  attach [$flop findITerm CLK] [pin_net $neighbour CLK]
  attach [$flop findITerm SE] [pin_net $neighbour SE]
  lappend flop_insts [list $name $flop $neighbour]
  return $output
}

# chains
# Group A's only top chain (bit 162) holds 209 flops, 9.4% above the
# shortest chain of the block, so the sixteen new flops cannot join it.
# Each bit's two flops go instead at the end of a chain of partition 0 or
# 3 (group A, 202 or 203 flops), between the partition's scan_out pin and
# the top's scan_out port, which is wired through buffers only; eight
# chains then hold 204 or 205 flops, within the 10% of the shortest (191)
# that chain 162 (209) already sets. They cut a buffer path at a buffer
# input (below).
set paths {}
foreach {partition first} {u_part0 0 u_part3 81} {
  for {set bit $first} {$bit < $first + 27} {incr bit} {
    set port [$block findBTerm "scan_out\[$bit\]"]
    if {$port eq "NULL"} {
      error "eco3: no port scan_out\[$bit\]"
    }
    set net [$port getNet]
    set buffers {}
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        error "eco3: scan_out\[$bit\] traces to [$net getName], which has no driver"
      }
      set inst [$driver getInst]
      if {[$inst getName] eq $partition} break
      if {![is_repeater $inst]} {
        error "eco3: scan_out\[$bit\] is driven through [$inst getName] ([master_of $inst]), not buffers alone"
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
        error "eco3: the path of scan_out\[$bit\] branches at [$net getName]"
      }
      lappend buffers $inst
      set net [pin_net $inst A]
    }
    if {![llength $buffers]} {
      error "eco3: scan_out\[$bit\] has no buffer between $partition and the port"
    }
    dict set paths $bit [list $partition [[$driver getMTerm] getName] $buffers]
  }
}

# A spare flop that lies more than 70 um from every buffer of these paths
# would drive a long scan wire from its own output (one at 102 um read
# 402 ps of slew at SS after routing, against 320 ps), so such flops are
# not taken.
set far_flops {}
foreach flop [dict get $free flop] {
  lassign [$flop getLocation] x y
  set nearest ""
  dict for {bit path} $paths {
    foreach buffer [lindex $path 2] {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest > 70 * $dbu} {
    lappend far_flops [$flop getName]
  }
}
set near_flops {}
foreach flop [dict get $free flop] {
  if {[$flop getName] ni $far_flops} {
    lappend near_flops $flop
  }
}
dict set free flop $near_flops

# FRAMES filter
# Each synchronizer's second flop gives QN = ~frames_sync. frames_last
# takes that net, so its QN is the previous sample, and XOR2 of the two is
# high when the bit has not changed. frames_stable keeps QN = ~frames_stable,
# the polarity of the net that it replaces at the Gray decode, and loads
# ~(equal ? ~sync : ~stable) from an AO22 and an inverter.
#
# ECO 2 took most inverters, AO22 and NAND2 of the west clusters, so each
# bit's inverter after its AO22 is a spare XOR2 with one input high, and the
# NOR2 and NAND2 of the AND tree sit together in the middle of the bits,
# where only inverters and buffers drive the long wires to and from them.
# A weak gate (xp33, xp5) drives only a short wire: each compare's XOR2 is
# taken together with the inverter that it drives, each XOR2 inverter
# together with the flop that it drives (take_pair weighs the wire between
# them four times the distance from the synchronizer), and in the tree each
# gate next to the gate that it feeds. Inverters, buffers, AO22 and the
# flops drive the long wires.
set sync_flops {}
set sync_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
  set matches {}
  foreach inst $status_flops {
    if {[string match "u_regfile.gen_sync_frames\\\[$bit\\\].u_sync.q\$*" [plain_name $inst]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "eco3: [llength $matches] second synchronizer flops for frames bit $bit"
  }
  set flop [lindex $matches 0]
  lappend sync_flops $flop
  lappend sync_nets [pin_net $flop QN]
}

# The loads that move to frames_stable: every load of the synchronizer's
# QN but the scan path. Hold repair put buffers between most of these
# flops and the next flop's scan input; a repeater whose loads, through
# repeaters, are scan inputs alone belongs to the chain and stays. Any
# other repeater there would hide where its loads belong.
proc scan_only {inst} {
  foreach iterm [[pin_net $inst Y] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_repeater $load]} {
      if {![scan_only $load]} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      return 0
    }
  }
  return 1
}
set moved_loads {}
set chain_repeaters {}
for {set bit 0} {$bit < 8} {incr bit} {
  set loads {}
  foreach iterm [[lindex $sync_nets $bit] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {[is_repeater $inst]} {
      if {[scan_only $inst]} {
        lappend chain_repeaters "frames bit $bit: [$inst getName] ([master_of $inst]) to scan inputs only, stays"
        continue
      }
      error "eco3: frames bit $bit reaches [$inst getName] ([master_of $inst]) behind its synchronizer, which drives more than scan inputs"
    }
    lappend loads $iterm
  }
  if {![llength $loads]} {
    error "eco3: frames bit $bit has no load behind its synchronizer"
  }
  lappend moved_loads $loads
}

# Bits in order of their synchronizer's x, west first, so that the east
# bits take the cells that remain further east.
set order [lsort -integer -index 1 [lmap bit {0 1 2 3 4 5 6 7} {list $bit [lindex [[lindex $sync_flops $bit] getLocation] 0]}]]
set order [lmap entry $order {lindex $entry 0}]

# The tree's cells are taken before the bits' cells, since two of the west
# clusters' NAND2 are left: the two NAND2 as a pair nearest to the middle
# of the synchronizers, the NOR2 of the halves and the two inverters next
# to them, each pair's NOR2 next to its NAND2.
set centre {0 0}
foreach flop $sync_flops {
  lassign [location_um $flop] x y
  set centre [list [expr {[lindex $centre 0] + $x / 8.0}] [expr {[lindex $centre 1] + $y / 8.0}]]
}
lassign [take_pair nand nand $centre 4] low_inst high_inst
set equal_inst [take nor [location_um $low_inst]]
set differ_inst [take inv [location_um $equal_inst]]
set equal_again_inst [take inv [location_um $differ_inst]]
set pair_insts {}
foreach half_inst [list $low_inst $low_inst $high_inst $high_inst] {
  lappend pair_insts [take nor [location_um $half_inst]]
}

set last_nets [lrepeat 8 {}]
set not_equal [lrepeat 8 {}]
foreach bit $order {
  set sync_net [lindex $sync_nets $bit]
  set point [location_um [lindex $sync_flops $bit]]
  lassign [take_pair inv xor $point 4] inv_inst xor_inst
  set last [new_flop frames_last$bit [take flop [location_um $xor_inst]] $sync_net]
  lset last_nets $bit $last
  set same [wire_gate $xor_inst frames_same$bit [list A $sync_net B $last]]
  lset not_equal $bit [wire_gate $inv_inst frames_changed$bit [list A $same]]
}

# equal = AND of the eight bits: NOR of pairs of changed bits, NAND of
# pairs of those, and a NOR of the two halves. The NOR2 of the halves
# drives only the inverter next to it (differ), which drives a second
# inverter (equal again); each of the two drives two buffers, one for the
# bits on either side of the middle. The tree's cells were taken above.
set pairs {}
for {set bit 0} {$bit < 8} {incr bit 2} {
  set pair_inst [lindex $pair_insts [expr {$bit / 2}]]
  lappend pairs [wire_gate $pair_inst frames_same_pair$bit [list A [lindex $not_equal $bit] B [lindex $not_equal [expr {$bit + 1}]]]]
}
set half_low [wire_gate $low_inst frames_changed_low [list A [lindex $pairs 0] B [lindex $pairs 1]]]
set half_high [wire_gate $high_inst frames_changed_high [list A [lindex $pairs 2] B [lindex $pairs 3]]]
set equal [wire_gate $equal_inst frames_equal [list A $half_low B $half_high]]
set differ [wire_gate $differ_inst frames_differ [list A $equal]]
set equal_again [wire_gate $equal_again_inst frames_equal_again [list A $differ]]
set equal_copies [list [gate buf [location_um $equal_again_inst] frames_equal_copy0 [list A $equal_again]] \
  [gate buf [location_um $equal_again_inst] frames_equal_copy1 [list A $equal_again]]]
set differ_copies [list [gate buf [location_um $differ_inst] frames_differ_copy0 [list A $differ]] \
  [gate buf [location_um $differ_inst] frames_differ_copy1 [list A $differ]]]

# Each copy serves the four bits on its side of the middle
set stable_nets [lrepeat 8 {}]
foreach bit $order {
  set stable [odb::dbNet_create $block eco3_frames_stable$bit]
  lset stable_nets $bit $stable
}
# Each bit's frames_stable serves the Gray decode's gates that it takes
# over and its AO22. The west clusters hold seven free AO22 for eight bits,
# so the AO22 are given to the bits nearest first, by the middle of each
# bit's decode gates, and each bit's XOR2 inverter and flop are taken as a
# pair halfway between those gates and its AO22.
set load_points {}
foreach bit $order {
  set load_point {0 0}
  set loads [lindex $moved_loads $bit]
  foreach iterm $loads {
    lassign [location_um [$iterm getInst]] x y
    set load_point [list [expr {[lindex $load_point 0] + $x / [llength $loads]}] [expr {[lindex $load_point 1] + $y / [llength $loads]}]]
  }
  dict set load_points $bit $load_point
}
set ao22_of {}
set pending $order
while {[llength $pending]} {
  set best ""
  foreach bit $pending {
    lassign [um [dict get $load_points $bit]] x y
    foreach inst [dict get $free ao22] {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $bit $inst $distance]
      }
    }
  }
  if {$best eq ""} {
    error "eco3: no free spare ao22"
  }
  lassign $best bit inst
  dict set free ao22 [lsearch -all -inline -not -exact [dict get $free ao22] $inst]
  lappend used $inst
  dict set ao22_of $bit $inst
  set pending [lsearch -all -inline -not -exact $pending $bit]
}
set index 0
foreach bit $order {
  set sync_net [lindex $sync_nets $bit]
  set side [expr {$index < 4 ? 0 : 1}]
  incr index
  set stable [lindex $stable_nets $bit]
  set ao22_inst [dict get $ao22_of $bit]
  lassign [dict get $load_points $bit] lx ly
  lassign [location_um $ao22_inst] ax ay
  lassign [take_pair xor flop [list [expr {($lx + $ax) / 2.0}] [expr {($ly + $ay) / 2.0}]] 4] xor_inst flop
  set next_low [wire_gate $ao22_inst frames_next_low$bit [list A1 [lindex $equal_copies $side] A2 $sync_net B1 [lindex $differ_copies $side] B2 $stable]]
  set next [wire_gate $xor_inst frames_next$bit [list A $next_low B [high_net [location_um $xor_inst]]]]
  set neighbour [nearest_flop $flop]
  dict incr leaf_loads [[pin_net $neighbour CLK] getName]
  dict incr new_loads [[pin_net $neighbour CLK] getName]
  attach [$flop findITerm D] $next
  attach [$flop findITerm QN] $stable
  attach [$flop findITerm CLK] [pin_net $neighbour CLK]
  attach [$flop findITerm SE] [pin_net $neighbour SE]
  lappend flop_insts [list frames_stable$bit $flop $neighbour]
  foreach iterm [lindex $moved_loads $bit] {
    attach $iterm $stable
  }
}

# reach of every new net, with the weak gates held to short wires
set weak_long {}
set reach_report {}
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  if {![string match eco3_* $name]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set reach [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set master [master_of [$driver getInst]]
  lappend reach_report [format "  %-32s %-22s %3d pins %7.1f um" $name $master [llength [$net getITerms]] $reach]
  if {[regexp {xp(33|5)_} $master] && $reach > 25.0} {
    lappend weak_long "$name ($master, [format %.1f $reach] um)"
  }
}

# Each bit's two flops end one chain: the chain's wire reaches
# frames_stable's scan input, frames_stable's output the scan input of
# frames_last, and frames_last's output drives the cut buffer. So
# frames_stable, whose output also feeds the Gray decode on the register
# read path, carries one short scan wire and not the long one to the buffer
# (run eco3-01, where each flop ended a chain of its own, missed setup on
# that path by 2.3 ps at SS). Bits and chains are paired nearest first
# over all bits, by the distance from both flops to the buffer.
set flop_of {}
foreach entry $flop_insts {
  lassign $entry name flop
  dict set flop_of $name $flop
}
set tails {}
set pending {0 1 2 3 4 5 6 7}
while {[llength $pending]} {
  set best ""
  foreach bit $pending {
    lassign [[dict get $flop_of frames_stable$bit] getLocation] sx sy
    lassign [[dict get $flop_of frames_last$bit] getLocation] lx ly
    dict for {port path} $paths {
      if {[dict exists $tails $port]} continue
      foreach buffer [lindex $path 2] {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $sx) + abs($by - $sy) + abs($bx - $lx) + abs($by - $ly)}]
        if {$best eq "" || $distance < [lindex $best 3]} {
          set best [list $bit $port $buffer $distance]
        }
      }
    }
  }
  lassign $best bit port buffer distance
  set pending [lsearch -all -inline -not -exact $pending $bit]
  set stable [dict get $flop_of frames_stable$bit]
  set last [dict get $flop_of frames_last$bit]
  set link [$buffer findITerm A]
  attach [$stable findITerm SI] [$link getNet]
  attach [$last findITerm SI] [pin_net $stable QN]
  attach $link [pin_net $last QN]
  lassign [$stable getLocation] sx sy
  lassign [$last getLocation] lx ly
  lassign [$buffer getLocation] bx by
  dict set tails $port [list frames_stable$bit $stable frames_last$bit $last $buffer \
    [expr {double(abs($bx - $sx) + abs($by - $sy)) / $dbu}] [expr {double(abs($lx - $sx) + abs($ly - $sy)) / $dbu}] \
    [expr {double(abs($bx - $lx) + abs($by - $ly)) / $dbu}]]
}

# the chain report, with the block chains that now end in a top flop
set report_file [file join [file dirname $::env(ECO_START)] reports scan_chains.rpt]
set handle [open $report_file]
set report_text [string trimright [read $handle] \n]
close $handle
regexp {scan flops (\d+)} $report_text -> flop_total
regsub {scan flops \d+} $report_text "scan flops [expr {$flop_total + [llength $flop_insts]}]" report_text
append report_text "\n\nblock chains that end in a top flop: [dict size $tails]\n"
append report_text [format "%5s %-8s %-14s %s\n" port block pin flop]
foreach bit [lsort -integer [dict keys $tails]] {
  lassign [dict get $paths $bit] partition pin
  lassign [dict get $tails $bit] - stable - last
  append report_text [format "%5d %-8s %-14s %s\n" $bit $partition $pin [$stable getName]]
  append report_text [format "%5d %-8s %-14s %s\n" $bit $partition $pin [$last getName]]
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
global_route -end_incremental -congestion_report_file $reports/eco3_congestion.rpt

set handle [open $reports/eco3_rewire.rpt w]
puts $handle "start database $::env(ECO_START)"
puts $handle "spare gates used $gate_count"
puts $handle "spare flops used [llength $flop_insts]"
puts $handle "cells added 0, removed 0, moved 0"
puts $handle "nets with new pins [dict size $changed_nets]"
puts $handle "fabric reset inputs tied: [llength $tie_report]"
puts $handle "block chains that end in two top flops: [dict size $tails]"
puts $handle "repeaters behind a FRAMES synchronizer that stay on the scan path: [llength $chain_repeaters]"
foreach entry $chain_repeaters {
  puts $handle "  $entry"
}
puts $handle "ties (pin, value once released, net):"
puts $handle [join $tie_report \n]
puts $handle "flops:"
foreach entry $flop_insts {
  lassign $entry name flop neighbour
  puts $handle [format "  %-16s %-18s clock %s, scan enable %s (as %s)" $name [$flop getName] \
    [[pin_net $flop CLK] getName] [[pin_net $flop SE] getName] [$neighbour getName]]
}
puts $handle "chain tails (chain wire to frames_stable, frames_stable to frames_last, frames_last to the buffer):"
foreach bit [lsort -integer [dict keys $tails]] {
  lassign [dict get $tails $bit] stable_name - last_name - buffer to_stable between to_buffer
  puts $handle [format "  scan_out\[%d\] %-16s %.1f um from the chain's buffer" $bit $stable_name $to_stable]
  puts $handle [format "  scan_out\[%d\] %-16s %.1f um from %s, before %s, %.1f um away" $bit $last_name $between $stable_name [$buffer getName] $to_buffer]
}
puts $handle "reach of the new nets (pin box half perimeter):"
puts $handle [join $reach_report \n]
puts $handle "weak gates on nets over 25 um: [llength $weak_long]"
foreach entry $weak_long {
  puts $handle "  $entry"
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
  puts $handle "  [$inst getName] [master_of $inst] [join $pins { }]"
}
puts $handle "nets with new pins:"
foreach name [lsort [dict keys $changed_nets]] {
  puts $handle "  $name"
}
close $handle
# Slew on the changed nets, estimated from placement at SS, reported for
# a reading before routing. It is no guard: on release 2.1's top it read
# 318 ps where the routed net read 402 ps, and 348 ps where the routed net
# met 320 ps. Sign-off's electrical check on the routed top judges slew.
read_liberty_views SS
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set slew_limit 320.0
set slew_rows {}
set slew_over {}
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        error "eco3: no $property at [get_full_name $pin]"
      }
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
    }
  }
  lappend slew_rows [list $worst $name $worst_pin]
  if {$worst > $slew_limit} {
    lappend slew_over [format "%s %.1f ps at %s" $name $worst $worst_pin]
  }
}
set handle [open $reports/eco3_rewire.rpt a]
puts $handle "spare flops left out as over 70 um from every chain path: [llength $far_flops]"
puts $handle "slew on the changed nets, estimated from placement at SS (ps, worst pin; no guard):"
foreach row [lrange [lsort -real -decreasing -index 0 $slew_rows] 0 29] {
  lassign $row worst name pin
  puts $handle [format "  %-40s %7.1f  %s" $name $worst $pin]
}
puts $handle "nets over $slew_limit ps by the estimate: [llength $slew_over]"
foreach entry $slew_over {
  puts $handle "  $entry"
}
close $handle

puts [exec head -9 $reports/eco3_rewire.rpt]
if {[llength $weak_long]} {
  error "eco3: [llength $weak_long] nets over 25 um on an xp33 or xp5 gate, see $reports/eco3_rewire.rpt"
}

write_db $out_dir/5_1_patch.odb
