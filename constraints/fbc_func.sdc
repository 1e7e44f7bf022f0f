# fbc functional mode
# Units are the library's: ps and fF.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan off
# Scan is held off in functional mode. The flow sets ::scan_enable_free to
# leave scan_en unset, so that shift paths are also repaired for hold there.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In the flow only: scan_en changes only between shift and capture at the
  # 10 ns shift period, so its broadcast is not held to the core period.
  set_false_path -setup -from [get_ports scan_en]
}
# Reset synchronizers are in use outside test mode.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port delays count from the mean clock arrival at the registers.
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Slice links, west
set slice_in [get_ports {slice_valid[*] slice_sof[*] slice_data[*]}]
set_input_delay {*}$core -max 500 $slice_in
set_input_delay {*}$core -min 0 $slice_in
set_output_delay {*}$core -max 500 [get_ports {slice_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {slice_ready[*]}]

# Compressed output, east
set comp_out [get_ports {comp_valid comp_data[*] comp_slice[*] comp_last}]
set_input_delay {*}$core -max 650 [get_ports comp_ready]
set_input_delay {*}$core -min 0 [get_ports comp_ready]
set_output_delay {*}$core -max 650 $comp_out
set_output_delay {*}$core -min 0 $comp_out

# Feedthrough, north to south
set ft_in [get_ports {ft_in_data[*] ft_in_side[*]}]
set ft_out [get_ports {ft_out_data[*] ft_out_side[*]}]
set_input_delay {*}$core -max 625 $ft_in
set_input_delay {*}$core -min 0 $ft_in
set_output_delay {*}$core -max 560 $ft_out
set_output_delay {*}$core -min 0 $ft_out

# Configuration ring, east
set ring_in [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Test ports
# Chain 15 shifts on ring_clk, the other chains on clk.
set test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] \
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 625 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 625 $test_out
set_output_delay {*}$core -min 0 $test_out
set_input_delay {*}$ring -max 625 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 625 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Resets
# The reset pins take no input delay, because they are asynchronous and the
# maximum delays below bound them. An input delay counted from the mean clock
# arrival would add the tree's latency to an arrival whose bound ignores clock
# latency.

# Clock crossings
# Settings and status cross between clk and ring_clk through two-flop
# synchronizers with the data held stable while the request is high. Every
# crossing is bounded to one core period so the data settle before the
# request is seen, and hold does not apply between the asynchronous clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# Both resets are asynchronous to the clocks, so they are bounded like the
# crossings, from the pin to the synchroniser, and carry no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
