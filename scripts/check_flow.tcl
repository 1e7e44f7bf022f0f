# Constraint, macro and supply check

set ::env(FBC_ROOT) [expr {[info exists ::env(FBC_ROOT)] ? $::env(FBC_ROOT) : [pwd]}]
source $::env(FBC_ROOT)/flow/setup.tcl
set failures 0

proc note {text} { puts "check_flow: $text" }
proc expect {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    note "ok    $what"
  } else {
    note "FAIL  $what"
    incr ::failures
  }
}

if {[catch {
  if {![info exists ::env(FLOW_ODB)]} { error "set FLOW_ODB to the placed database" }
  note "reading $::env(FLOW_ODB)"
  read_db $::env(FLOW_ODB)
  read_libraries
  set block [ord::get_db_block]

  # Functional constraints as the flow reads them, with scan_en free
  set ::scan_enable_free 1
  read_sdc $::env(FBC_ROOT)/constraints/fbc_func.sdc
  set_parasitics
  estimate_parasitics -placement
  # An endpoint that only an asynchronous input reaches has no clocked path,
  # but its set_max_delay bounds it, and report_checks then finds that path.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  puts $text
  set listed [regexp -inline {There (?:is|are) ([0-9]+) unconstrained endpoints?} $text]
  set expected [expr {[llength $listed] ? [lindex $listed 1] : 0}]
  set endpoints [lmap line [split $text \n] {expr {[regexp {^\s+(\S+)\s*$} $line -> name] ? $name : [continue]}}]
  if {[llength $endpoints] != $expected} {
    error "check_setup listed [llength $endpoints] endpoints but counted $expected"
  }
  set unconstrained 0
  foreach endpoint $endpoints {
    set target [get_pins -quiet $endpoint]
    if {![llength $target]} { set target [get_ports -quiet $endpoint] }
    set paths ""
    if {[llength $target]} {
      sta::redirect_string_begin
      report_checks -to $target -path_delay max -format end
      set paths [sta::redirect_string_end]
    }
    if {[regexp {MET|VIOLATED} $paths]} {
      note "bound by a maximum delay: $endpoint"
    } else {
      note "unconstrained: $endpoint"
      incr unconstrained
    }
  }
  expect {$unconstrained == 0} "no unconstrained endpoint in func ($unconstrained without a bound)"
  # Spare flops have their clock pins tied low, so the timer lists exactly them as unclocked
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match spare_* [$inst getName]]} { incr spare_flops }
  }
  sta::redirect_string_begin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  puts $text
  set other 0
  set spare_pins 0
  set counted 0
  foreach line [split $text \n] {
    if {![regexp {^\s*\S} $line]} continue
    if {[regexp {^\s*spare_g[0-9]+_\S+/CLK\s*$} $line]} {
      incr spare_pins
    } elseif {[regexp {^Warning: There (?:is|are) ([0-9]+) unclocked register/latch pins?\.$} $line -> counted]} {
    } else {
      incr other
    }
  }
  expect {$other == 0} "clocks reach every register and no loop is left ($other report lines beside the spare flops')"
  expect {$spare_pins == $spare_flops && $counted == $spare_flops} \
    "only the $spare_flops spare flops are unclocked ($spare_pins listed, $counted counted)"

  # Shift constraints, read to catch names that match nothing
  read_sdc $::env(FBC_ROOT)/constraints/fbc_shift.sdc
  note "read the shift constraints"

  # Macros fixed, inside the core and apart
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  expect {[llength $macros] > 0} "[llength $macros] macros found"
  foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    expect {[$inst getPlacementStatus] in {FIRM LOCKED} && $inside} "[$inst getName] fixed inside the core"
    foreach other $macros {
      if {[$other getId] <= [$inst getId]} continue
      set other_box [$other getBBox]
      set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
      expect {!$overlap} "[$inst getName] clear of [$other getName]"
    }
  }

  # Supplies
  set floating {}
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  expect {![llength $floating]} "every supply pin on a supply net ([llength $floating] not: [lrange $floating 0 4])"
  # check_power_grid returns 1 when every shape and instance of the net connects
  foreach net {VDD VSS} {
    set connected [check_power_grid -net $net]
    expect {$connected == 1} "$net grid connects every cell and macro"
  }
} message]} {
  note "FAIL  could not finish: $message"
  incr failures
}

if {$failures} {
  note "FAIL ($failures failed)"
  exit 1
}
note "PASS"
exit 0
