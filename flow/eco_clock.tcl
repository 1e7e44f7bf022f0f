# Early port registers on the routed wires

# Delay port registers that the routed wires leave early
# The tree brings each port leaf to within 15 ps of the mean on placement
# estimates, but a single register of a leaf can still lie further out once its
# wires are extracted (format_body[2][38] of lane 0, 35.5 ps early at SS in the
# run of commit 02451e6, against the 30 ps budget). Each clk port register whose
# late arrival lies more than the limit ahead of the mean late arrival gets one
# buffer at its clock pin. The late arrival is the slow corner's, and it reads
# a few ps further out than the midpoint of early and late that sign-off uses,
# so a limit of 30 ps catches that register alone and leaves the feedthrough's
# output registers, about 26.5 ps out, as they are. The hold repair that
# follows covers the later capture.
proc delay_early_port_registers {limit cell} {
  set ports [port_registers]
  set master [lindex [get_lib_cells */$cell] 0]
  set sum 0.0
  set count 0
  set candidates {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|fakeram)} $reference]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
    set late [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $late}]
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $ports [plain_name [$iterm getInst]]]} {
      lassign [$iterm getAvgXY] found x y
      lappend candidates [list [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] $late $x $y]
    }
  }
  if {!$count} { error "eco: no clk register found for the port register check" }
  set mean [expr {$sum / $count}]

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set delayed 0
  foreach candidate $candidates {
    lassign $candidate name late x y
    set early [expr {$mean - $late}]
    if {$early <= $limit} continue
    incr delayed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco: no timing pin $name" }
    insert_buffer -buffer_cell $master -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_clock_$delayed -net_name eco_clock_net_$delayed
    puts [format "eco: buffer before %s, %.1f ps ahead of the mean %.1f ps" $name $early $mean]
  }
  puts [format "eco: %d of %d port registers more than %.0f ps early got a buffer" \
    $delayed [llength $candidates] $limit]
  return $delayed
}
