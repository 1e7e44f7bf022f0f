# fbc detailed placement

source $::env(FBC_ROOT)/flow/setup.tcl
load_stage $build/3_2_repair.odb
set block [ord::get_db_block]
set_parasitics

detailed_placement
optimize_mirroring
check_placement -verbose

# Report setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/3_3_place.odb
puts "place: wrote $build/3_3_place.odb"
