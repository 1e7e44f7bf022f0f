# fbc scan shift mode
# Units are the library's: ps and fF.

source /opt/signoff/sdc.tcl

# Clocks
# Both clocks shift at 100 MHz from the tester.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan on
# Shift holds scan_en high, so every scan flop takes its scan input and every
# clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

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

# Port delays, a quarter of the shift period for the tester
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core clock ports
set core_in [get_ports {slice_valid[*] slice_sof[*] slice_data[*] comp_ready ft_in_data[*] ft_in_side[*] \
  scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {slice_ready[*] comp_valid comp_data[*] comp_slice[*] comp_last ft_out_data[*] ft_out_side[*] \
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ring clock ports, with chain 15
set ring_in [get_ports {ring_in_valid ring_in_sop ring_in_data[*] scan_in[15]}]
set ring_out [get_ports {ring_out_valid ring_out_sop ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring -max 2500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Clock crossings
# No chain crosses between the clocks, whose shift edges the tester places
# freely. The functional crossings keep the bound of functional mode and carry
# no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# Shift holds scan_en high, so every scan flop takes its scan input and every
# clock gate is open: an edge on a reset pin is captured only by the first
# stages of the reset synchronizers, which sample the pin as an asynchronous
# input in every mode. The pins are therefore constrained as in functional
# mode: no input delay, a bound of one core period from the pin, and no hold
# check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# In test mode the reset synchronizers are bypassed, so rst_n also reaches
# slice_ready without a register (ready stays low while the core is in reset).
# The tester changes a reset pin only between shift bursts, and reads outputs
# with a quarter of the shift period as their budget, so these paths have half
# the shift period from the pin, of which the output budget takes 2.5 ns.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]
