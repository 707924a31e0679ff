# times in ps, loads in fF

source constraints/block.sdc

# clk: test ports
# The flow leaves scan_en and test_mode free, so that the chains, the scan enable tree and
# the clock gates' test enables are repaired for setup and hold. The test ports change only
# in shift, at the tester's 10 ns, and are constant (scan_en, test_mode) or unread (scan_in,
# and scan_out behind its gate) in func, so they are given eleven core cycles here.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 4000 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_multicycle_path -setup 11 -from $test_inputs -to [get_clocks clk]
set_multicycle_path -hold 10 -from $test_inputs -to [get_clocks clk]

# The test inputs are timed against clk. Their paths into the ring node's registers would
# be clk to ring_clk crossings, whose edges 1 ps apart give no sensible check, so they are
# left to the shift mode, where both clocks are the one tester clock.
set_false_path -from $test_inputs -to [get_clocks ring_clk]
set_multicycle_path -setup 11 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 10 -to [get_ports {scan_out[*]}]
