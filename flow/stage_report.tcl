# Timing and cell reports shared by the stages after placement

# Open a stage after the clock tree
# Port delays count from the tree's mean arrival, so the constraints are read
# once the parasitic estimate is in place.
proc load_built_stage {odb parasitics} {
  read_db $odb
  read_libraries
  set_parasitics
  estimate_parasitics $parasitics
  set ::scan_enable_free 1
  set ::clock_tree_built 1
  read_sdc $::env(FBC_ROOT)/constraints/fbc_func.sdc
  estimate_parasitics $parasitics
}

# Worst setup at each corner and worst hold at each corner
proc report_stage_timing {} {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
  }
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# Share of SLVT cells among the standard cells, taps and fill left out
proc report_vt_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  puts [format "vt mix: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}
