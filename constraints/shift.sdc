# times in ps, loads in fF

# shift mode
# The chains shift with scan_en high, and test_mode holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# clocks
# Both clocks come from the one tester clock in shift, so paths between them are timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

# clk: streams and test ports
set core [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast scan_in[*]}]
set core_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tid[*] m_axis_tlast scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# scan flops
# The SDFH cells keep an unconditional setup and hold check on D beside the ones conditioned
# on SE, so case analysis on scan_en leaves them in. They are disabled, because D is never
# selected while the chains shift.
set_disable_timing -from CLK -to D [get_cells -filter "ref_name =~ SDFH*" *]

# clk and ring_clk handshakes
# The handshake synchronizers are kept off the chains and nothing reads them while the chains
# shift, so the paths into their first stage are bounded by one core period, as in func, and
# not held. The chains themselves cross only through the lockup latch, which stays timed.
set sync_inputs [get_pins {u_table.u_*_request_sync.first_stage*/D u_ring.u_*_ack_sync.first_stage*/D}]
set_max_delay 889 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# ring_clk: ring links
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# resets
# Both resets are asserted asynchronously into their synchronizers, so they are bounded
# by one core period and not held.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
