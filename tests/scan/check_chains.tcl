# Scan chains of a stitched or routed level, traced on its database
# Usage: openroad -exit check_chains.tcl, with ODB, LEVEL_DIR and REPORT set,
# and BLOCK_CHAINS, CHAINS_OUT or FAULT where needed

source $::env(LEVEL_DIR)/settings.tcl
source $::env(LEVEL_DIR)/scan.tcl
if {![file exists $::env(ODB)]} {
  puts "CHAIN CHECK FAIL: $::env(ODB) is missing"
  exit 1
}
read_db $::env(ODB)

set block [ord::get_db_block]
set failures {}

# limits of the specification
set max_length 800
set max_spread 0.10
set max_group_offset 0.10

proc fail {key text} {
  global failures
  lappend failures "$key: $text"
  puts "FAIL $key: $text"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master_of $inst]]
}

proc is_latch {inst} {
  return [expr {[string match DHL* [master_of $inst]] || [string match DLL* [master_of $inst]]}]
}

proc is_repeater {inst} {
  return [expr {[string match BUF* [master_of $inst]] || [string match INV* [master_of $inst]] || [string match HB* [master_of $inst]]}]
}

# Spare cells are known by their instance names alone.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# The tie cell that drives a net, or "" for any other driver
proc tie_cell {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [master_of [$iterm getInst]]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_text {net} {
  if {$net eq "NULL"} {
    return "no net"
  }
  foreach bterm [$net getBTerms] {
    return "net [$net getName] from port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "net [$net getName] from [[$iterm getInst] getName] ([master_of [$iterm getInst]])"
    }
  }
  return "net [$net getName] with no driver"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# forward trace
# From a net through buffers and inverters to what a scan path can reach:
# the SI pin of a scan flop, the D pin of a latch, an output port or a pin
# of a hardened block. Other loads are functional and left out.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm]
        }
      } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_latch $inst] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# backward trace
# From a net through buffers and inverters, and clock gates for a clock,
# to a port or to the first other cell.
proc source_of {net {through_gates 0}} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* [master_of $driver]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

proc group_of {inst {pin CLK}} {
  global scan_groups
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "unclocked"
  }
  set root [source_of [$iterm getNet] 1]
  foreach {group roots chains first_port} $scan_groups {
    foreach name $roots {
      if {$root eq $name || [string match $name.* $root]} {
        return $group
      }
    }
  }
  return "root $root"
}

# One chain from the net of its scan input: the elements in order, each a
# flop or latch, and where the path ends.
proc trace_chain {net} {
  set elements {}
  set seen {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return [list $elements [expr {[llength $loads] ? "fork" : "open"}] $loads]
    }
    lassign [lindex $loads 0] kind object
    if {$kind in {port block}} {
      return [list $elements $kind $object]
    }
    if {[dict exists $seen $object]} {
      return [list $elements loop $object]
    }
    dict set seen $object 1
    lappend elements [list $kind $object]
    set output [$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      return [list $elements open {}]
    }
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return NULL
  }
  return [$bterm getNet]
}

proc chain_flops {port} {
  set flops {}
  foreach element [lindex [trace_chain [port_net scan_in\[$port\]]] 0] {
    if {[lindex $element 0] eq "flop"} {
      lappend flops [lindex $element 1]
    }
  }
  return $flops
}

proc scan_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend ports $bit
    }
  }
  return [lsort -integer $ports]
}

proc top_chain_ports {} {
  set ports {}
  foreach port [scan_ports] {
    if {[llength [chain_flops $port]]} {
      lappend ports $port
    }
  }
  return $ports
}

proc tie_low {} {
  global tie_count
  set block [ord::get_db_block]
  set name planted_tie_[incr tie_count]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block $name]
  [$tie findITerm L] connect $net
  return $net
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# planted faults
if {[info exists ::env(FAULT)]} {
  set chains [top_chain_ports]
  switch $::env(FAULT) {
    cut {
      set flop [lindex [chain_flops [lindex $chains 0]] 100]
      reconnect [$flop findITerm SI] [tie_low]
    }
    swap {
      # Two chains trade their tails at unequal depths.
      set first [[lindex [chain_flops [lindex $chains 0]] 50] findITerm SI]
      set second [[lindex [chain_flops [lindex $chains 1]] 80] findITerm SI]
      set first_net [$first getNet]
      reconnect $first [$second getNet]
      reconnect $second $first_net
    }
    bypass {
      # One functional flop leaves its chain, which closes behind it: the
      # eleventh, or the first after it that is not a spare (on ECO 2's
      # top the eleventh of chain 162 is a SCRATCH flop, see eco_flop).
      set flops [chain_flops [lindex $chains 0]]
      set index 10
      while {[is_spare [lindex $flops $index]]} {
        incr index
      }
      reconnect [[lindex $flops [expr {$index + 1}]] findITerm SI] [[[lindex $flops [expr {$index - 1}]] findITerm QN] getNet]
      reconnect [[lindex $flops $index] findITerm SI] [tie_low]
    }
    eco_flop {
      # A spare flop that an ECO wired into a chain leaves it again, with
      # its clock and data still on the logic.
      set flop NULL
      foreach port $chains {
        set flops [chain_flops $port]
        for {set index 1} {$index < [llength $flops] - 1} {incr index} {
          if {[is_spare [lindex $flops $index]]} {
            set flop [lindex $flops $index]
            break
          }
        }
        if {$flop ne "NULL"} break
      }
      if {$flop eq "NULL"} {
        puts "CHAIN CHECK ERROR: the fault eco_flop needs a spare flop on a chain, and $::env(ODB) has none"
        exit 1
      }
      reconnect [[lindex $flops [expr {$index + 1}]] findITerm SI] [[[lindex $flops [expr {$index - 1}]] findITerm QN] getNet]
      reconnect [$flop findITerm SI] [tie_low]
      puts "[$flop getName] taken off its chain"
    }
    long {
      # Four chains run as one, each inner tail port tied low.
      set lists [lmap port [lrange $chains 0 3] {chain_flops $port}]
      for {set index 0} {$index < 3} {incr index} {
        set tail [[lindex $lists $index end] findITerm QN]
        set head [[lindex $lists [expr {$index + 1}] 0] findITerm SI]
        set tail_net [$tail getNet]
        foreach iterm [$tail_net getITerms] {
          if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            reconnect $iterm [tie_low]
          }
        }
        reconnect $head $tail_net
      }
    }
    mixed {
      # A flop in the middle of a chain takes the clock of another group.
      set flop [lindex [chain_flops [lindex $chains end]] 40]
      set group [group_of $flop]
      foreach port $chains {
        set other [lindex [chain_flops $port] 0]
        if {[group_of $other] ne $group} {
          reconnect [$flop findITerm CLK] [[$other findITerm CLK] getNet]
          break
        }
      }
    }
    synchronizer_tail {
      # A chain is cut short after a synchronizer's first stage.
      foreach port $chains {
        set flops [chain_flops $port]
        for {set index 0} {$index < [llength $flops] - 1} {incr index} {
          set flop [lindex $flops $index]
          if {![string match [lindex $scan_synchronizers 0] [$flop getName]]} continue
          set tail [[lindex $flops end] findITerm QN]
          foreach iterm [[$tail getNet] getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
              reconnect $iterm [[$flop findITerm QN] getNet]
            }
          }
          reconnect [[lindex $flops [expr {$index + 1}]] findITerm SI] [tie_low]
          break
        }
        if {[info exists tail]} break
      }
    }
    plain_flop {
      odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] planted_flop
    }
    spare_clocked {
      # A tied spare flop takes the clock of the first chain's head.
      set spare NULL
      foreach inst [$block getInsts] {
        if {[is_spare $inst] && [is_scan_flop $inst] && [tie_cell [[$inst findITerm CLK] getNet]] ne ""} {
          set spare $inst
          break
        }
      }
      if {$spare eq "NULL"} {
        puts "CHAIN CHECK ERROR: the fault spare_clocked needs a tied spare flop, and $::env(ODB) has none"
        exit 2
      }
      set head [lindex [chain_flops [lindex $chains 0]] 0]
      reconnect [$spare findITerm CLK] [[$head findITerm CLK] getNet]
      puts "[$spare getName] clocked from [[[$head findITerm CLK] getNet] getName]"
    }
    tail_flop {
      # The first top flop at the end of a block chain leaves it, with its
      # clock and data still on the logic.
      set flop NULL
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
          if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
          set elements [lindex [trace_chain [$iterm getNet]] 0]
          if {[llength $elements]} {
            set flop [lindex $elements 0 1]
            break
          }
        }
        if {$flop ne "NULL"} break
      }
      if {$flop eq "NULL"} {
        puts "CHAIN CHECK ERROR: the fault tail_flop needs a top flop at the end of a block chain, and $::env(ODB) has none"
        exit 1
      }
      set si_net [[$flop findITerm SI] getNet]
      foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && ([is_repeater [$iterm getInst]] || [[$iterm getMTerm] getName] eq "SI")} {
          reconnect $iterm $si_net
        }
      }
      reconnect [$flop findITerm SI] [tie_low]
      puts "[$flop getName] taken off the end of its block chain"
    }
    partition_clock {
      # Partition 1 takes partition 0's clock, so group A holds three.
      reconnect [[$block findInst u_part1] findITerm clk] [[[$block findInst u_part0] findITerm clk] getNet]
    }
    default {
      error "unknown fault $::env(FAULT)"
    }
  }
  puts "planted fault $::env(FAULT)"
}

# chain lengths of the hardened blocks, as their own check traced them
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)]} {
  if {![file exists $::env(BLOCK_CHAINS)]} {
    fail blocks "the block chain list $::env(BLOCK_CHAINS) is missing"
  } else {
    set handle [open $::env(BLOCK_CHAINS)]
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\d+) (\d+)$} $line -> port length]} {
        dict set block_chains $port $length
      } elseif {$line ne ""} {
        fail blocks "unreadable line '$line' in $::env(BLOCK_CHAINS)"
      }
    }
    close $handle
  }
}

# trace every chain
set defined_groups [lmap {group roots chains first_port} $scan_groups {set group}]
set rows {}
set on_chain {}
set lengths {}
set group_flops {}
foreach port [scan_ports] {
  set net [port_net scan_in\[$port\]]
  if {$net eq "NULL"} {
    fail broken "scan_in\[$port\] has no net"
    continue
  }
  lassign [trace_chain $net] elements end object

  # join of a hardened block's chain
  if {$end eq "block" && ![llength $elements]} {
    set inst [$object getInst]
    set name [$inst getName]
    set pin [[$object getMTerm] getName]
    set width [llength [lsearch -all -glob [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] scan_in*]]
    if {![regexp {^scan_in\[(\d+)\]$} $pin -> bit] || ![regexp {(\d+)$} $name -> index]} {
      fail joins "scan_in\[$port\] reaches $name/$pin"
      continue
    }
    if {$port != $index * $width + $bit} {
      fail joins "scan_in\[$port\] reaches $name/$pin, expected bit [expr {$index * $width + $bit}]"
    }
    set group [group_of $inst clk]

    # A block chain may end in top flops of its own group before the port.
    lassign [trace_chain [[$inst findITerm scan_out\[$bit\]] getNet]] tail_elements tail_end tail_object
    if {$tail_end ne "port" || $tail_object ne "scan_out\[$port\]"} {
      set reached [expr {$tail_end eq "port" ? $tail_object : $tail_end}]
      fail joins "$name/scan_out\[$bit\] reaches $reached after [llength $tail_elements] top flops, not scan_out\[$port\]"
    }
    set tail "$name/scan_out\[$bit\]"
    set tail_flops 0
    foreach element $tail_elements {
      lassign $element kind flop
      if {$kind ne "flop"} {
        fail joins "$name/scan_out\[$bit\] passes a $kind, [$flop getName], before scan_out\[$port\]"
        continue
      }
      if {[group_of $flop] ne $group} {
        fail mixed "[$flop getName] at the end of $name's chain $bit is in group [group_of $flop], the block in $group"
      }
      if {[dict exists $on_chain $flop]} {
        fail twice "[$flop getName] lies on the chains of scan_in\[[dict get $on_chain $flop]\] and scan_in\[$port\]"
      }
      dict set on_chain $flop $port
      incr tail_flops
      set tail [$flop getName]
    }
    if {$tail_end eq "port" && [llength $tail_elements]} {
      foreach pattern $scan_synchronizers {
        if {[string match $pattern $tail]} {
          fail synchronizer "scan_in\[$port\] ends on the synchronizer first stage $tail"
        }
      }
    }
    if {![dict exists $block_chains $bit]} {
      fail blocks "no length for chain $bit of $name"
      continue
    }
    set length [expr {[dict get $block_chains $bit] + $tail_flops}]
    if {$length > $max_length} {
      fail length "scan_in\[$port\] holds $length flops, over $max_length"
    }
    lappend lengths $length
    dict incr group_flops $group $length
    dict set rows $port [list $group $length "$name/$pin" $tail]
    continue
  }

  # own chain
  set flops 0
  set groups {}
  set last_group ""
  set latched 0
  foreach element $elements {
    lassign $element kind inst
    set group [group_of $inst]
    if {$group ni $defined_groups} {
      fail clock "[$inst getName] on scan_in\[$port\] is clocked from $group, which no shift group holds"
    }
    if {$kind eq "latch"} {
      dict set on_chain $inst $port
      set latched 1
      continue
    }
    incr flops
    if {[dict exists $on_chain $inst]} {
      fail twice "[$inst getName] lies on the chains of scan_in\[[dict get $on_chain $inst]\] and scan_in\[$port\]"
    }
    dict set on_chain $inst $port
    dict incr group_flops $group
    if {$last_group ne "" && $group ne $last_group && !$latched} {
      fail mixed "scan_in\[$port\] passes from group $last_group to $group at [$inst getName] without a lockup latch"
    }
    if {$group ni $groups} {
      lappend groups $group
    }
    set last_group $group
    set latched 0
  }
  if {!$flops} {
    fail broken "scan_in\[$port\] reaches no scan flop ($end)"
    continue
  }
  switch $end {
    port {
      if {$object ne "scan_out\[$port\]"} {
        fail ends "scan_in\[$port\] ends at $object after $flops flops"
      }
    }
    block {
      fail joins "scan_in\[$port\] enters [[$object getInst] getName] after $flops flops"
    }
    fork {
      set names [lmap load $object {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}]
      fail broken "scan_in\[$port\] forks after $flops flops to [join $names {, }]"
    }
    default {
      fail broken "scan_in\[$port\] stops after $flops flops ($end)"
    }
  }
  if {$flops > $max_length} {
    fail length "scan_in\[$port\] holds $flops flops, over $max_length"
  }
  set head [lindex $elements 0 1]
  set tail [lindex $elements end 1]
  foreach pattern $scan_synchronizers {
    if {$end eq "port" && [string match $pattern [$tail getName]]} {
      fail synchronizer "scan_in\[$port\] ends on the synchronizer first stage [$tail getName]"
    }
  }
  lappend lengths $flops
  dict set rows $port [list [join $groups +] $flops [$head getName] [$tail getName]]
}

# spare flops off the chains
# A spare flop on a chain is an ordinary member. One on no chain must have
# every input on a tie cell, because an ECO that wires a spare into logic
# also puts it on a chain.
set spares_off {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_spare $inst] || [$master isBlock] || !([$master isSequential] || [is_scan_flop $inst])} continue
  if {[dict exists $on_chain $inst]} continue
  set loose {}
  set ties {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[tie_cell $net] eq ""} {
      lappend loose "[[$iterm getMTerm] getName] on [driver_text $net]"
    } elseif {[$net getName] ni $ties} {
      lappend ties [$net getName]
    }
  }
  if {[llength $loose]} {
    fail spare "spare flop [$inst getName] is on no chain but not tied: [join $loose {; }]"
    continue
  }
  lappend spares_off [$inst getName] "tied spare ([join $ties {, }])"
}
set spares_off [lsort -dictionary -stride 2 -index 0 $spares_off]

# flops off the chains
set off_chain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[dict exists $on_chain $inst] || [is_spare $inst]} continue
  set name [$inst getName]
  if {[is_scan_flop $inst]} {
    fail unchained "scan flop $name lies on no chain"
    continue
  }
  set reason ""
  foreach {pattern text} $scan_exclusions {
    if {[string match $pattern $name]} {
      set reason $text
      break
    }
  }
  if {$name ni $non_scan_flops || $reason eq ""} {
    fail unlisted "$name ([$master getName]) lies on no chain and is not listed as non-scan with a reason"
    continue
  }
  lappend off_chain $name $reason
}

# lengths over the whole block
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {double($longest) / $shortest - 1}]
  if {$spread > $max_spread} {
    fail spread [format "chains hold %d to %d flops, a spread of %.1f%%, over %.0f%%" $shortest $longest [expr {100 * $spread}] [expr {100 * $max_spread}]]
  }
} else {
  fail broken "no chains"
  set shortest 0
  set longest 0
  set spread 0
}

# group balance
set mean [expr {double([tcl::mathop::+ 0 {*}[dict values $group_flops]]) / max(1, [dict size $group_flops])}]
dict for {group count} $group_flops {
  if {[dict size $group_flops] > 1 && abs($count / $mean - 1) > $max_group_offset} {
    fail balance [format "group %s holds %d flops, %.1f%% from the mean of %.0f" $group $count [expr {100 * ($count / $mean - 1)}] $mean]
  }
}

# report
set handle [open $::env(REPORT) w]
puts $handle [format "chains %d, %d to %d flops, spread %.1f%%" [dict size $rows] $shortest $longest [expr {100 * $spread}]]
foreach group [lsort [dict keys $group_flops]] {
  set count [dict get $group_flops $group]
  puts $handle [format "group %-4s %6d flops, %+.1f%% from the mean" $group $count [expr {100 * ($count / $mean - 1)}]]
}
puts $handle ""
puts $handle [format "%5s %-6s %6s  %s -> %s" port group flops head tail]
dict for {port row} $rows {
  lassign $row group flops head tail
  puts $handle [format "%5d %-6s %6d  %s -> %s" $port $group $flops $head $tail]
}
puts $handle ""
puts $handle "spares on no chain: [expr {[llength $spares_off] / 2}]"
foreach {name reason} $spares_off {
  puts $handle "  $name: $reason"
}
puts $handle ""
puts $handle "not on a chain: [expr {[llength $off_chain] / 2}]"
foreach {name reason} $off_chain {
  puts $handle "  $name: $reason"
}
puts $handle ""
puts $handle "failures: [llength $failures]"
puts $handle [join $failures \n]
close $handle

if {[info exists ::env(CHAINS_OUT)]} {
  set handle [open $::env(CHAINS_OUT) w]
  dict for {port row} $rows {
    puts $handle "$port [lindex $row 1]"
  }
  close $handle
}

puts [exec head -[expr {1 + [dict size $group_flops]}] $::env(REPORT)]
if {[llength $failures]} {
  puts "CHAIN CHECK FAIL: [llength $failures] failures, see $::env(REPORT)"
  exit 1
}
puts "CHAIN CHECK PASS: [dict size $rows] chains, [expr {[llength $off_chain] / 2}] flops off the chains with their reasons, [expr {[llength $spares_off] / 2}] tied spare flops"
