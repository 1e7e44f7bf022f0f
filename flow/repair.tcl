# fbc timing repair after placement

source $::env(FBC_ROOT)/flow/setup.tcl
load_stage $build/3_1_global_place.odb
set block [ord::get_db_block]
set_parasitics
set_dont_use $dont_use
estimate_parasitics -placement

# Buffer the ports
# buffer_ports passes over inputs under case analysis, so test_mode gets its
# buffer by name.
buffer_ports -inputs -outputs
insert_buffer -net [[[$block findBTerm test_mode] getNet] getName] \
  -buffer_cell BUFx2_ASAP7_75t_L -buffer_name test_mode_input -net_name test_mode_buffered

# Repair slew, load and fanout, then setup
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_2_repair.odb
puts "place: wrote $build/3_2_repair.odb"
