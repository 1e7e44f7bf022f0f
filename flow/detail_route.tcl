# fbc detailed route

source $::env(FBC_ROOT)/flow/setup.tcl
read_db $build/5_1_grt.odb
if {![grt::have_routes]} { error "5_1_grt.odb holds no global routes" }

# Route on the global route's guides
# The top layer is held to M7, because M8 and M9 carry only the top's power.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
  -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $build/5_2_antennas.rpt
if {![design_is_routed]} { error "nets are left unrouted" }
report_design_area

write_db $build/5_2_route.odb
puts "route: wrote $build/5_2_route.odb"
