# Logic signatures of nets, for comparing cones across netlists
#
# A net's signature is its value under 512 input patterns. Each register
# output, input port, partition output and tie takes its own bits, seeded
# from its name, so equal cones in two netlists give equal signatures
# whatever their gates, buffers and net names. A quarter of the patterns
# are biased low and a quarter high, so that wide ANDs and ORs are seen
# switching.

set signature_bits 512
set signature_mask [expr {(1 << $signature_bits) - 1}]

proc random_word {bits} {
  set word 0
  for {set done 0} {$done < $bits} {incr done 16} {
    set word [expr {($word << 16) | int(rand() * 65536)}]
  }
  return $word
}

proc source_signature {key} {
  expr {srand([zlib crc32 $key] & 0x7fffffff)}
  set even [random_word 256]
  set first [random_word 128]
  set second [random_word 128]
  return [expr {$even | (($first & $second) << 256) | (($first | $second) << 384)}]
}

# Registers, latches, clock gates and partitions start a cone
proc is_source {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# The Liberty function of an output as a Tcl expression over value(PIN)
proc output_function {master pin} {
  global output_functions
  set key $master/$pin
  if {![info exists output_functions($key)]} {
    set function {}
    foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
      set function [$lib_pin function]
      break
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* & + | ! ~} $function] {$value(&)} expression
    set output_functions($key) $expression
  }
  return $output_functions($key)
}

# A source's key names it alone, so that it is found again in another netlist
proc source_key {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    return "open [$net getName]"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set pin [[$driver getMTerm] getName]
  if {[string match TIE* [$master getName]]} {
    return "constant $pin"
  }
  if {[is_source $master] || [output_function [$master getName] $pin] eq ""} {
    return "pin [$inst getName]/$pin"
  }
  return {}
}

proc net_signature {net} {
  global signatures signature_mask
  set name [$net getName]
  if {[info exists signatures($name)]} {
    return $signatures($name)
  }
  set key [source_key $net]
  switch -glob -- $key {
    "" {}
    "constant H" { return [set signatures($name) $signature_mask] }
    "constant L" { return [set signatures($name) 0] }
    default { return [set signatures($name) [source_signature $key]] }
  }
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  array set value {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    if {$input eq "NULL"} {
      error "signatures: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    set value([[$iterm getMTerm] getName]) [net_signature $input]
  }
  set expression [output_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  return [set signatures($name) [expr "($expression) & \$signature_mask"]]
}

# Inputs of registers and partitions, and output ports: {kind name net}
proc endpoints {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![is_source [$inst getMaster]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend found [list pin [$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    lappend found [list port [$bterm getName] [$bterm getNet]]
  }
  return $found
}

proc hex {signature} {
  return [format %0128llx $signature]
}
