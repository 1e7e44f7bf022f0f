# fbc fill and final database

source $::env(FBC_ROOT)/flow/setup.tcl
read_db $build/5_4_touchup.odb
set block [ord::get_db_block]

# Fill every free site
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them. The placer matches each gap's Vt
# implant, so every flavour is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
report_design_area

write_db $build/6_final.odb
file copy -force $build/6_final.odb $build/final.odb

# Netlist without the physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/final.v

# DEF for the stream-out
write_def $build/6_final.def
puts "finish: wrote $build/final.odb, $build/final.v and $build/6_final.def"
