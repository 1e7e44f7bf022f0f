#!/usr/bin/env tclsh
# SRAM Liberty without internal and leakage power

# The drop analysis counts each SRAM at the specification's power alone, so
# the run-time copy of its view drops the kit's energy tables and leakage.
# Timing tables are kept as they are.
lassign $argv source target

set file [open $source]
set text [read $file]
close $file

# Remove each internal_power group, braces matched
set kept ""
set removed 0
set at 0
while {[regexp -indices -start $at {\n[ \t]*internal_power[ \t]*\([^)]*\)[ \t]*\{} $text match]} {
  lassign $match start open
  append kept [string range $text $at [expr {$start - 1}]]
  set depth 1
  set index [expr {$open + 1}]
  while {$depth > 0} {
    if {$index >= [string length $text]} { error "$source: unbalanced internal_power group" }
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { incr depth -1 }
    }
    incr index
  }
  set at $index
  incr removed
}
append kept [string range $text $at end]

set leakage [regsub -all {\n[ \t]*cell_leakage_power[ \t]*:[^;]*;} $kept "" kept]
if {!$removed || $leakage != 1} {
  error "$source: found $removed internal_power groups and $leakage cell_leakage_power lines"
}
if {[regexp {internal_power|leakage_power[ \t]*\(} $kept]} { error "$source: power left after stripping" }

set file [open $target w]
puts -nonewline $file "/* Written by scripts/sram_power_views.tcl from [file tail $source]:\n"
puts -nonewline $file "   internal and leakage power removed for the drop analysis. */\n"
puts -nonewline $file $kept
close $file
puts "sram_power_views: $target without $removed internal_power groups and the cell leakage"
