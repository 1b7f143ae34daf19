# Netlist of a stitched level for the shift simulation, with an optional planted fault

read_db $::env(ODB)
set block [ord::get_db_block]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc chain_flops {port} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$port\]] getNet]
  foreach iterm [$net getITerms] {
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
  set flops {}
  for {set flop [next_flop $net]} {$flop ne "NULL"} {set flop [next_flop [[$flop findITerm QN] getNet]]} {
    lappend flops $flop
  }
  return $flops
}

proc tie_low {name} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block $name]
  [$tie findITerm L] connect $net
  return $net
}

# planted faults
switch $fault {
  swap {
    # Two chains trade their tails at unequal depths.
    set first [[lindex [chain_flops 0] 50] findITerm SI]
    set second [[lindex [chain_flops 1] 80] findITerm SI]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
  }
  cut {
    set input [[lindex [chain_flops 2] 100] findITerm SI]
    $input disconnect
    $input connect [tie_low scan_fault_tie]
  }
  invert {
    # An inverter in one link keeps the length and flips the parity.
    set input [[lindex [chain_flops 3] 20] findITerm SI]
    set net [$input getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] scan_fault_inverter]
    set inverted [odb::dbNet_create $block scan_fault_inverted]
    $input disconnect
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    $input connect $inverted
  }
  "" {}
  default {
    error "unknown fault $fault"
  }
}

# Verilog gives cells and nets one name space, and the placement stage's
# split tie cells share their nets' names.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_verilog $::env(NETLIST)
