# times in ps, loads in fF

# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

source /opt/signoff/sdc.tcl

# clk: input stream from the combiner
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 355 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]

# clk: output stream to the decoders
set m_axis [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tid[*] m_axis_tlast}]
set_output_delay {*}$core -max 400 $m_axis
set_output_delay {*}$core -min 0 $m_axis

# ring_clk: ring links
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# clk and ring_clk crossings
# Every path between registers of the two clocks ends in a two-flop synchronizer or in a word
# held stable until its synchronized toggle is seen, so it is bounded by one core period and
# not held. Scan chains cross only through a lockup latch.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 889 -ignore_clock_latency -from $ring_registers -to $core_registers
set_max_delay 889 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers

# resets
# Both resets are asserted asynchronously into their synchronizers, so they are bounded
# by one core period and not held.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
