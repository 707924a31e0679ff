source flow/corners.tcl
source flow/clone.tcl
source flow/clock_balance.tcl
source flow/clock_leaves.tcl
source flow/hold_classes.tcl
source flow/sram_access.tcl
set build $::env(FLOW_BUILD)
read_db $::env(CTS_START)
read_constraints constraints/flow.sdc
set block [ord::get_db_block]

# parasitics and layers
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# broadcast register clones
puts "clones: [clone_broadcast_registers] registers added"

# clock gates
puts "tree: [place_clock_gates $::env(CTS_GATE)] clock gates at their sinks"
detailed_placement

# clock trees
# The SRAM is marked as a core cell while the trees are built, so that its clock pin joins
# the register tree of its gate instead of a macro tree of its own.
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
$sram_master setType CORE
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets
$sram_master setType BLOCK
puts "tree: trunk from the clk port to [clock_trunk clk $::env(CTS_TRUNK_BUFFER)] root buffers"
puts "tree: [sram_clock_buffers $sram_master $::env(CTS_BUFFER)] sram clock buffers"
puts "tree: [split_long_leaves [ord::microns_to_dbu $::env(CTS_LEAF_SPAN)]] long leaves split"

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
estimate_parasitics -placement

# clock branches
file delete $build/clock_balance.rpt
balance_report $build/clock_balance.rpt "after the tree"
foreach pass {1 2} {
    puts "tree: balance pass $pass, [balance_clock_branches $::env(CTS_BALANCE_BUFFER)] buffers added or removed"
    estimate_parasitics -placement
}
balance_report $build/clock_balance.rpt "balanced"

# scan chains
source flow/scan_order.tcl
detailed_placement
estimate_parasitics -placement

# repair at both corners
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
set margins [dict create {*}$::env(HOLD_CLASS_MARGINS)]
set classes [set_hold_margins $margins $::env(HOLD_UNCERTAINTY)]
# The kit's delay cells give about 2.5 times a BUFx2's delay in about the same width, and
# are freed for hold repair only, because the platform bars every cell below x1 drive.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 0 -setup_margin $::env(HOLD_SETUP_MARGIN)
set_dont_use $::env(HOLD_CELLS)
global_connect

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/cts.odb

# reports
# figures without the class margins
unset_clock_uncertainty -hold [get_pins $::hold_margin_pins]
estimate_parasitics -placement
report_clones $build/clones.rpt
set report [open $build/cts.rpt w]
dict for {class count} $classes {
    puts $report [format "hold class %-12s margin %4.1f ps, %6d endpoints under it" $class [dict get $margins $class] $count]
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
set counts [dict create cells 0 clock 0 hold 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    dict incr counts cells
    if {[regexp {^(clkbuf|balancebuf|delaybuf)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} { dict incr counts clock }
    if {[string match hold* [$inst getName]]} { dict incr counts hold }
}
dict with counts {
    puts $report "placed cells $cells, clock cells $clock, hold cells $hold"
}
close $report
report_clock_skew -digits 1 >> $build/cts.rpt
report_clock_latency -digits 1 >> $build/cts.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build/cts_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -digits 1 >> $build/cts_paths.rpt
puts [exec cat $build/cts.rpt]
