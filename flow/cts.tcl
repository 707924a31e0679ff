source flow/corners.tcl
source flow/clone.tcl
source flow/clock_balance.tcl
source flow/sram_access.tcl
set build $::env(FLOW_BUILD)
read_db $build/place.odb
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
detailed_placement

# clock trees
# The SRAM is marked as a core cell while the trees are built, so that its clock pin joins
# the register tree of its gate instead of a macro tree of its own.
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
$sram_master setType CORE
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
$sram_master setType BLOCK

# sram clock buffers
# An SRAM clock pin loads 25 fF, fifty flops' worth, at the far end of the macro, which put
# 125 ps of wire between it and a shared leaf buffer. Each pin gets a leaf buffer of its own
# beside it, driven from the net that drives its old leaf buffer.
set sram_buffers 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set pin [$inst findITerm clk]
    set leaf [$pin getNet]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        # The tree builder clones a port clock gate for its SRAM alone, and the clone then
        # drove the pin itself (run 6: an ICGx1 with 384 ps of slew at SS). The pin gets a
        # leaf buffer on the gate's output.
        incr sram_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] clkbuf_sram_$sram_buffers]
        set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
    } elseif {[llength [$leaf getITerms]] > 2} {
        incr sram_buffers
        set parent [[$buffer findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$buffer getMaster] clkbuf_sram_$sram_buffers]
        set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
    }
    $buffer setLocation {*}[sram_pin_outside $pin]
    $buffer setPlacementStatus PLACED
}
puts "cts: $sram_buffers sram clock buffers"

# long leaves
# The port registers of a bank stand along its SRAM's pin edge, and their gated tree ended
# in leaves up to 61 um long, whose slew at TT broke the limit. A leaf longer than
# CTS_LEAF_SPAN is split across its longer side, the far half on a buffer of its own.
proc leaf_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc place_at_centre {inst iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $inst setPlacementStatus PLACED
}
set span_limit [ord::microns_to_dbu $::env(CTS_LEAF_SPAN)]
set leaves {}
set mixed {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[llength $sinks] < 2} continue
    set registers [lmap sink $sinks {expr {[string match BUF* [[[$sink getInst] getMaster] getName]] ? [continue] : $sink}}]
    if {[llength $registers] == [llength $sinks]} {
        lappend leaves $driver
    } elseif {[llength $registers] && [tcl::mathfunc::max {*}[leaf_span $sinks]] > $span_limit} {
        # A tree net that drives registers beside its buffers (run 6: 21 loads over 38 um,
        # 99.6 ps of clock-pin slew at TT) hands its registers to a leaf buffer of their own.
        lappend mixed $driver $registers
    }
}
set split 0
foreach {driver registers} $mixed {
    incr split
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_leaf_$split]
    set leaf [odb::dbNet_create $block clknet_leaf_$split]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $leaf
    }
    place_at_centre $buffer $registers
    lappend leaves $buffer
}
while {[llength $leaves]} {
    set leaves [lassign $leaves driver]
    set net [[$driver findITerm Y] getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    lassign [leaf_span $sinks] span_x span_y
    if {max($span_x, $span_y) <= $span_limit || [llength $sinks] < 2} continue
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sinks [lsort -command [list apply {{axis a b} {expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}}} $axis] $sinks]
    set half [expr {[llength $sinks] / 2}]
    incr split
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_leaf_$split]
    set leaf [odb::dbNet_create $block clknet_leaf_$split]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach iterm [lrange $sinks $half end] {
        $iterm disconnect
        $iterm connect $leaf
    }
    place_at_centre $driver [lrange $sinks 0 [expr {$half - 1}]]
    place_at_centre $buffer [lrange $sinks $half end]
    lappend leaves $driver $buffer
}
puts "cts: $split long leaves split"

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
estimate_parasitics -placement

# clock branches
file delete $build/clock_balance.rpt
balance_report $build/clock_balance.rpt "after the tree"
foreach pass {1 2} {
    puts "cts: balance pass $pass, [balance_clock_branches $::env(CTS_BUFFER)] buffers added or removed"
    estimate_parasitics -placement
}
balance_report $build/clock_balance.rpt "balanced"
detailed_placement
estimate_parasitics -placement

# repair at both corners
# Hold is repaired with a margin, because the SRAM inputs need about 50 ps of hold and the
# extracted wires of the routed block differ from these estimates. Hold buffers keep a setup
# margin too: in run 6 six of them sat on the worst setup path.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
global_connect

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/cts.odb

# reports
estimate_parasitics -placement
report_clones $build/clones.rpt
set report [open $build/cts.rpt w]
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
    if {[string match clkbuf* [$inst getName]]} { dict incr counts clock }
    if {[string match hold* [$inst getName]]} { dict incr counts hold }
}
dict with counts {
    puts $report "placed cells $cells, clock buffers $clock, hold buffers $hold"
}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set name [string map {\\ {}} [$inst getName]]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set paths [find_timing_paths -to $inputs -scenes fast -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set hold [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $report [format "%s: clock arrival %.1f ps at SS, worst input hold slack %s ps at FF" $name \
        [get_property [get_pins $name/clk] arrival_max_rise] $hold]
}
close $report
report_clock_skew -digits 1 >> $build/cts.rpt
report_clock_latency -digits 1 >> $build/cts.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build/cts_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -digits 1 >> $build/cts_paths.rpt
puts [exec cat $build/cts.rpt]
