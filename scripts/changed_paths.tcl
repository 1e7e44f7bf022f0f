# Worst paths through the ECO's cells at one corner and mode

source $::env(FBC_ROOT)/flow/setup.tcl
set corner $::env(CORNER)
set spef $::env(PATHS_SPEF)

proc fail {message} {
  puts "changed_paths: FAIL $message"
  exit 1
}

foreach file [list $::env(PATHS_ODB) $spef $::env(PATHS_ADDED)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# Load one corner, the final database and sign-off's parasitics
read_corner_libraries $corner
read_db $::env(PATHS_ODB)
if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }

# Pins of the cells that the ECO added, and of the clock gates it re-enabled
set file [open $::env(PATHS_ADDED)]
set names [lsearch -all -inline -not -exact [split [read $file] \n] ""]
close $file
set pins {}
foreach name $names {
  set cell [get_cells -quiet [string map {"\\" ""} $name]]
  if {![llength $cell]} { fail "no cell $name in the final database" }
  lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
}
if {![llength $pins]} { fail "no output pin among the ECO's cells" }

# Three worst setup and hold paths of the mode
set mode $::env(MODE)
if {$mode eq "func"} { set ::clock_tree_built 1 }
read_sdc $::env(FBC_ROOT)/constraints/fbc_$mode.sdc
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 3 -endpoint_path_count 1 \
               -sort_by_slack]
  if {![llength $paths]} { fail "no $check path through the ECO's cells in $mode mode" }
  foreach path [lrange $paths 0 2] {
    set end [get_full_name [$path pin]]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "changed_paths %s %s %s: %8.2f ps  %s -> %s" $corner $mode $check [expr {[$path slack] * 1e12}] \
            $start $end]
  }
}
