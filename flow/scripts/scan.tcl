# Scan stage: chains stitched in placement order on the placed level

source [file dirname [info script]]/session.tcl
source $::env(LEVEL_DIR)/scan.tcl

read_db $out_dir/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# scan flops
# Every sequential cell but the clock gates is a scan flop or listed as
# non-scan with a reason.
set scan_flops {}
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$inst getName]
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
    continue
  }
  if {[string match ICG* [$master getName]]} continue
  set reason ""
  foreach {pattern text} $scan_exclusions {
    if {[string match $pattern $name]} {
      set reason $text
      break
    }
  }
  if {$name ni $non_scan_flops || $reason eq ""} {
    lappend faults "$name ([$master getName]) is not a scan flop and not listed with a reason"
  }
  lappend excluded $name $reason
}

# clock roots
# A flop's clock is followed back through buffers, inverters and clock
# gates to a port or to the first other cell, the root.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    switch -glob [[$driver getMaster] getName] {
      BUF* - INV* - HB* {
        set net [[$driver findITerm A] getNet]
      }
      ICG* {
        set net [[$driver findITerm CLK] getNet]
      }
      default {
        return [$driver getName]
      }
    }
  }
  return NULL
}

proc group_of {root} {
  global scan_groups
  foreach {group roots chains first_port} $scan_groups {
    foreach name $roots {
      if {$root eq $name || [string match $name.* $root]} {
        return $group
      }
    }
  }
  return ""
}

set members {}
set flop_group {}
foreach flop $scan_flops {
  set root [clock_root $flop]
  set group [group_of $root]
  if {$group eq ""} {
    lappend faults "[$flop getName] is clocked from $root, which no shift group holds"
    continue
  }
  dict lappend members $group $flop
  dict set flop_group $flop $group
}

# synchronizers
# A first stage is stitched directly ahead of its second stage and is never
# a chain's head or tail, so the stage between them feeds its next flop
# and nothing else, in every mode.
proc next_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set found {}
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend found $inst
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set second_stage {}
foreach flop $scan_flops {
  set name [$flop getName]
  foreach pattern $scan_synchronizers {
    if {![string match $pattern $name]} continue
    set stages [next_stage $flop]
    if {[llength $stages] != 1 || ![dict exists $flop_group [lindex $stages 0]]} {
      lappend faults "synchronizer stage $name feeds [llength $stages] flops, not one scan flop"
    } elseif {![dict exists $flop_group $flop] || [dict get $flop_group $flop] ne [dict get $flop_group [lindex $stages 0]]} {
      lappend faults "synchronizer stages $name and [[lindex $stages 0] getName] lie in two shift groups"
    } else {
      dict set second_stage $flop [lindex $stages 0]
    }
  }
}

# ordering units
# A unit is one flop, or a first stage with its second stage, placed at
# the first stage.
proc units_of {flops} {
  global second_stage
  set followers {}
  dict for {first second} $second_stage {
    dict set followers $second $first
  }
  set units {}
  foreach flop $flops {
    if {[dict exists $followers $flop]} continue
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[dict exists $second_stage $flop]} {
      lappend units [list $x $y $flop [dict get $second_stage $flop]]
    } else {
      lappend units [list $x $y $flop]
    }
  }
  return $units
}

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing: the chain plan needs it in the RTL"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Two-opt on a path whose ends are fixed at the scan ports. Moves are
# sought within a window of positions, which is enough after the strip
# order and keeps the run short on chains of several hundred flops.
proc improve_order {units head tail window} {
  set xs [list [lindex $head 0]]
  set ys [list [lindex $head 1]]
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  lappend xs [lindex $tail 0]
  lappend ys [lindex $tail 1]
  set count [llength $units]
  set order {}
  for {set index 0} {$index <= $count + 1} {incr index} {
    lappend order $index
  }
  for {set pass 0} {$pass < 40} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set before [lindex $order [expr {$i - 1}]]
      set first [lindex $order $i]
      set ax [lindex $xs $before]
      set ay [lindex $ys $before]
      set bx [lindex $xs $first]
      set by [lindex $ys $first]
      set last_j [expr {min($count, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j <= $last_j} {incr j} {
        set end [lindex $order $j]
        set after [lindex $order [expr {$j + 1}]]
        set cx [lindex $xs $end]
        set cy [lindex $ys $end]
        set dx [lindex $xs $after]
        set dy [lindex $ys $after]
        set change [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) - abs($ax - $bx) - abs($ay - $by) - abs($cx - $dx) - abs($cy - $dy)}]
        if {$change < 0} {
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set first [lindex $order $i]
          set bx [lindex $xs $first]
          set by [lindex $ys $first]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lmap position [lrange $order 1 end-1] {lindex $units [expr {$position - 1}]}]
}

# Each group is cut into vertical strips of equal flop count, two a chain,
# the first walked north to south and the second back, so a chain is a
# loop that starts and ends on the side nearest its ports.
proc plan_chains {units chains} {
  set units [lsort -integer -index 0 $units]
  set total 0
  foreach unit $units {
    incr total [expr {[llength $unit] - 2}]
  }
  set pieces {}
  set piece {}
  set weight 0
  set cut 1
  foreach unit $units {
    lappend piece $unit
    incr weight [expr {[llength $unit] - 2}]
    if {$weight * 2 * $chains >= $cut * $total && $cut < 2 * $chains} {
      lappend pieces $piece
      set piece {}
      incr cut
    }
  }
  lappend pieces $piece
  set plan {}
  foreach {down up} $pieces {
    lappend plan [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -index 1 $up]]
  }
  return $plan
}

# A synchronizer unit at a chain's head trades places with the nearest
# plain flop behind it.
proc plain_head {units} {
  for {set index 0} {$index < [llength $units]} {incr index} {
    if {[llength [lindex $units $index]] == 3} {
      set plain [lindex $units $index]
      return [linsert [lreplace $units $index $index] 0 $plain]
    }
  }
  return $units
}

# stitching
# The chain head takes its port through a buffer and the tail drives its
# port through one. A port buffer from placement is kept, and the tie cell
# that held an output low is left without loads.
proc port_buffer {name location} {
  global block db buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set core [$block getCoreArea]
  set width [$buffer_master getWidth]
  set height [$buffer_master getHeight]
  set x [expr {min(max([lindex $location 0], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([lindex $location 1], [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc chain_head_net {port} {
  global block
  set net [[$block findBTerm scan_in\[$port\]] getNet]
  set loads [$net getITerms]
  set load [lindex [concat $loads NULL] 0]
  if {[llength $loads] == 1 && [string match BUF* [[[$load getInst] getMaster] getName]]} {
    set buffered [[[$load getInst] findITerm Y] getNet]
    if {$buffered ne "NULL" && [llength [$buffered getITerms]] == 1} {
      return $buffered
    }
  }
  if {[llength $loads]} {
    error "scan_in\[$port\] already has loads"
  }
  set buffer [port_buffer scan_in_buffer_$port [pin_centre scan_in\[$port\]]]
  set head [odb::dbNet_create $block scan_in_buffered_$port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $head
  return $head
}

proc connect_chain_tail {port tail} {
  global block
  set net [[$block findBTerm scan_out\[$port\]] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {![tied_low [$input getNet]]} {
      error "scan_out\[$port\] is already driven through [[$driver getInst] getName]"
    }
    $input disconnect
    $input connect $tail
    return
  }
  if {$driver ne "NULL"} {
    if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "scan_out\[$port\] is driven by [[$driver getInst] getName], not a tie or a buffer"
    }
    $driver disconnect
  }
  set buffer [port_buffer scan_out_buffer_$port [pin_centre scan_out\[$port\]]]
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $net
}

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIELO* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

proc output_net {flop} {
  global block
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

set buffer_master [$db findMaster [cell_name BUFx2 $first_vt]]
set chain_ports {}
set chain_heads {}
foreach {group roots chains first_port} $scan_groups {
  if {![dict exists $members $group]} {
    lappend faults "shift group $group has no scan flops"
    continue
  }
  set plan [plan_chains [units_of [dict get $members $group]] $chains]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set units [improve_order [lindex $plan $chain] [pin_centre scan_in\[$port\]] [pin_centre scan_out\[$port\]] 60]
    set units [plain_head $units]
    set net [chain_head_net $port]
    dict set chain_heads $port $net
    foreach unit $units {
      foreach flop [lrange $unit 2 end] {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set net [output_net $flop]
      }
    }
    connect_chain_tail $port $net
    dict set chain_ports $port $group
  }
}

# unused ties
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# trace
# Each chain is followed again from its port through the netlist alone, so
# the report and the checks below rest on the connections as written.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend loads $inst
    }
  }
  return $loads
}

set traced {}
set chain_report {}
dict for {port group} $chain_ports {
  set net [dict get $chain_heads $port]
  set flops {}
  set wire 0
  lassign [pin_centre scan_in\[$port\]] last_x last_y
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} break
    set flop [lindex $loads 0]
    if {[dict exists $traced $flop]} {
      lappend faults "scan_in\[$port\] reaches [$flop getName] a second time"
      break
    }
    dict set traced $flop $port
    lappend flops $flop
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    set net [$flop findITerm QN]
    set net [$net getNet]
  }
  set ending 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
        if {[$bterm getName] eq "scan_out\[$port\]"} {
          set ending 1
        }
      }
    }
  }
  if {!$ending} {
    lappend faults "the chain from scan_in\[$port\] does not reach scan_out\[$port\] after [llength $flops] flops"
  }
  lassign [pin_centre scan_out\[$port\]] x y
  incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]

  set first_stages [dict keys $second_stage]
  if {[lindex $flops 0] in $first_stages || [lindex $flops end] in $first_stages} {
    lappend faults "the chain of scan_in\[$port\] starts or ends on a synchronizer's first stage"
  }
  foreach flop $flops next [lrange $flops 1 end] {
    if {[dict exists $second_stage $flop] && $next ne [dict get $second_stage $flop]} {
      lappend faults "synchronizer stage [$flop getName] is not followed by its second stage"
    }
  }
  dict set chain_report $port [list $group [llength $flops] [expr {double($wire) / $dbu}] [lindex $flops 0] [lindex $flops end]]
}

foreach flop $scan_flops {
  if {![dict exists $traced $flop]} {
    lappend faults "[$flop getName] is on no chain"
  }
}

# block joins
# A hardened block's scan pins reach top ports through buffers alone, one
# port a pin.
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc driven_port {net} {
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set ports [$net getBTerms]
    if {[llength $ports] == 1 && ![llength $loads]} {
      return [[lindex $ports 0] getName]
    }
    if {[llength $ports] || [llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  return ""
}

set joined {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match scan_in* $pin]} {
      set port [driving_port [$iterm getNet]]
    } elseif {[string match scan_out* $pin]} {
      set port [driven_port [$iterm getNet]]
    } else {
      continue
    }
    if {$port eq ""} {
      lappend faults "[$inst getName]/$pin reaches no top port through buffers alone"
    } elseif {[dict exists $joined $port]} {
      lappend faults "$port joins both [dict get $joined $port] and [$inst getName]/$pin"
    } else {
      dict set joined $port "[$inst getName]/$pin"
    }
  }
}

# lengths
# The spread is judged over every chain of the block, so a level above
# reads the chain reports of its hardened blocks.
set lengths {}
dict for {port entry} $chain_report {
  lappend lengths [lindex $entry 1]
}
set block_lengths {}
foreach report $scan_block_reports {
  if {![file exists $report]} {
    lappend faults "the block chain report $report is missing"
    continue
  }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\d+)\s+\S+\s+(\d+)\s+(even|odd)} $line -> port length]} {
      lappend block_lengths $length
    }
  }
  close $handle
}
set all_lengths [concat $lengths $block_lengths]
set shortest [tcl::mathfunc::min {*}$all_lengths]
set longest [tcl::mathfunc::max {*}$all_lengths]
set spread [expr {double($longest - $shortest) / $shortest}]
if {$longest > $scan_max_length} {
  lappend faults "a chain holds $longest flops, over the limit of $scan_max_length"
}
if {$spread > $scan_balance} {
  lappend faults [format "chain lengths run from %d to %d, a spread of %.1f%% over the limit of %.0f%%" $shortest $longest [expr {100 * $spread}] [expr {100 * $scan_balance}]]
}

# legalization of the port buffers
detailed_placement
check_placement -verbose
global_connect
check_supplies $reports/scan_supplies.rpt

# report
set handle [open $reports/scan_chains.rpt w]
puts $handle "scan flops [llength $scan_flops], chains [dict size $chain_report]"
puts $handle [format "shortest %d, longest %d, spread %.1f%% over this level and %d chains of its blocks" $shortest $longest [expr {100 * $spread}] [llength $block_lengths]]
puts $handle "block scan pins joined to top ports through buffers: [dict size $joined]"
puts $handle "synchronizers stitched first stage to second stage: [dict size $second_stage]"
puts $handle ""
puts $handle [format "%5s %-12s %6s %6s %9s  %s -> %s" port group flops parity wire_um head tail]
dict for {port entry} $chain_report {
  lassign $entry group length wire head tail
  puts $handle [format "%5d %-12s %6d %6s %9.1f  %s -> %s" $port $group $length [expr {$length % 2 ? "odd" : "even"}] $wire [$head getName] [$tail getName]]
}
puts $handle ""
puts $handle "not on a chain: [expr {[llength $excluded] / 2}]"
foreach {name reason} $excluded {
  puts $handle "  $name: $reason"
}
puts $handle ""
puts $handle "faults: [llength $faults]"
puts $handle [join $faults \n]
close $handle
puts [exec head -3 $reports/scan_chains.rpt]
if {[llength $faults]} {
  error "[llength $faults] scan faults, see $reports/scan_chains.rpt"
}

write_db $out_dir/3_scan.odb
