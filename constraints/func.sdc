# functional mode
# Scan shift and the clock gates' test enable are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/block.sdc

# clk: test ports
# scan_in reaches only the scan flops' unselected inputs and scan_out is held at 0 by its
# gate, so these budgets are nominal.
set_input_delay {*}$core -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# scan flops
# The SDFH cells keep an unconditional setup and hold check on SI beside the ones conditioned
# on SE, so case analysis on scan_en leaves them in. They are disabled, because SI is never
# selected in this mode.
set_disable_timing -from CLK -to SI [get_cells -filter "ref_name =~ SDFH*" *]
