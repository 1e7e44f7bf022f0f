# fbc scan chain rules

set clock_chains 15
set max_chain 1000

# Clock port that reaches a register's clock pin
# The trace passes clock gates and single-input buffers and inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

source $::env(FBC_ROOT)/flow/trace.tcl
source $::env(FBC_ROOT)/flow/spare_common.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register that captures the other clock's data
proc crossing_capture {inst} {
  set source [driving_register [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || ![dict exists $::domain $source]} { return 0 }
  return [expr {[dict get $::domain $source] ne [dict get $::domain $inst]}]
}

# Registers whose D a net reaches through buffers and inverters
proc register_loads {net depth} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[dict exists $::domain $inst]} {
      if {[[$pin getMTerm] getName] eq "D"} { lappend found $inst }
      continue
    }
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {$depth > 0 && [llength $inputs] == 1 && [llength $outputs] == 1} {
      lappend found {*}[register_loads [[lindex $outputs 0] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Connect a net to a top-level input, making the net if needed
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output from a net
# The RTL ties the scan outputs low, through a port buffer where synthesis
# added one, so the tie is replaced at the buffer's input or at the port.
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set source [driving_cell_name [$input getNet]]
    if {![regexp {^TIE} $source]} { error "$name is driven from $source" }
    $input disconnect
    $input connect $net
    return
  }
  if {$driver ne "NULL" && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    error "$name is driven by [[$driver getInst] getName]"
  }
  $bterm disconnect
  $bterm connect $net
}

proc driving_cell_name {net} {
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [[[$driver getInst] getMaster] getName]
}
