source flow/corners.tcl
source flow/sram_access.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(ROUTE_THREADS)
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set block [ord::get_db_block]
set start [clock seconds]

# parasitics and layers
source $::env(SET_RC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
set_dont_use $::env(DONT_USE)

# global route
# Overflow stops the stage.
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on global-route parasitics
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
# On global-route parasitics every hold buffer reroutes the whole grid, so hold is
# repaired on placement parasitics, with the router already in incremental mode so that
# it learns of every new net.
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_HOLD_SETUP_MARGIN)

# hold leftovers
# repair_timing can leave a few hold endpoints short (RSZ-0064), so each gets a chain of
# buffers of its own at the pin.
set short {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lappend short [get_property $path endpoint] [get_property $path slack]
}
set hold_master [[ord::get_db] findMaster $::env(HOLD_BUFFER)]
set leftovers 0
foreach {pin slack} $short {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set count [expr {int(ceil(($::env(ROUTE_HOLD_LEFTOVER) - $slack) / $::env(HOLD_BUFFER_DELAY)))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        incr leftovers
        set net [$iterm getNet]
        set inst [odb::dbInst_create $block $hold_master hold_leftover_$leftovers]
        set chain [odb::dbNet_create $block hold_leftover_net_$leftovers]
        $iterm disconnect
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $chain
        $iterm connect $chain
        lassign [$iterm getAvgXY] found x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
global_connect

# antennas
# The kit's technology LEF has no antenna rules, so this only acts if it gains some.
if {[check_antennas]} {
    repair_antennas -iterations 3
    check_placement -verbose
}

# global route figures
estimate_parasitics -global_routing
set report [open $build/route.rpt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "global route, %s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $report
report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build/route_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -digits 1 >> $build/route_paths.rpt
puts [exec cat $build/route.rpt]
write_db $build/global_route.odb

# sram pin access
# The SRAM clock pin is marked CLOCK once the Liberty is read, and open_sram_pins takes only
# signal pins, so the pin is marked as a signal while the access terminals are made.
# The SRAM read data nets, held since placement, are released for the same reason.
set clock_mterm [[[ord::get_db] findMaster $::env(SRAM_MASTER)] findMTerm clk]
$clock_mterm setSigType SIGNAL
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
global_route -start_incremental
puts "route: [open_sram_pins $::env(SRAM_MASTER)] sram pins given access terminals"
global_route -end_incremental -congestion_report_file $build/congestion_sram.rpt
$clock_mterm setSigType CLOCK

# detailed route
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "route: [close_sram_pins] access stubs drawn"
write_db $build/detail_route.odb

# fill
# Only plain fillers go in after routing, because the decap cells carry M1 shapes that
# routed wires may already cross. With decaps placed ahead of routing, the router held
# 38 GB and was still growing in its first pass.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# checks
# In this session drt::check_drc stops on the stubs' via, which the router never read
# (DRT-0108), so the stubs are left to sign-off's routing check on a fresh read.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
check_antennas -report_file $build/route_antennas.rpt

set report [open $build/route.rpt a]
puts $report "detailed route: $unrouted unrouted nets"
puts $report [format "route stage: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $report
puts [exec cat $build/route.rpt]
if {$unrouted} {
    write_db $build/route_failed.odb
    error "route: $unrouted unrouted nets"
}
write_db $build/route.odb
