# Netlist tracing shared by the flow and its checks

# Register that drives a net through buffers and inverters, or NULL
proc driving_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { return NULL }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}
