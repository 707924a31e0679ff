source flow/corners.tcl
source flow/sram_access.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(ROUTE_THREADS)
read_db $build/route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set start [clock seconds]

source $::env(SET_RC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
set_dont_use $::env(DONT_USE)

proc extracted_timing {name} {
    set build $::env(FLOW_BUILD)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $build/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/$name.spef
    }
    # The input budgets refer to the register nearest the mean clock arrival, which is
    # chosen when the constraints are read, so they are read once the wires are timed.
    if {![info exists ::constraints_read]} {
        read_constraints constraints/flow.sdc
        set ::constraints_read 1
    }
    return [timing_figures]
}

proc timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach kind {max min} {
            dict set figures $corner $kind [expr {1e12 * [sta::worst_slack_scene $scene $kind]}]
            dict set figures $corner ${kind}_total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $kind]}]
        }
    }
    return $figures
}

proc report_figures {report title figures} {
    foreach corner {slow fast} {
        puts $report [format "%s, %s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $title $corner \
            [dict get $figures $corner max] [dict get $figures $corner max_total] \
            [dict get $figures $corner min] [dict get $figures $corner min_total]]
    }
}

# extracted timing of the routed block
# extract_parasitics drops the router's patches from the wires, so the unchanged database
# is written first.
file delete $build/eco_swaps.txt
write_db $build/eco.odb
define_process_corner -ext_model_index 0 X
set before [extracted_timing eco_before]
set report [open $build/eco.rpt w]
report_figures $report "routed" $before
set setup_short [expr {[dict get $before slow max] < 0 || [dict get $before fast max] < 0}]
set hold_short [expr {[dict get $before slow min] < 0 || [dict get $before fast min] < 0}]
report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build/eco_paths_before.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -digits 1 >> $build/eco_paths_before.rpt

# flavour swaps
# Swaps between threshold-voltage flavours need no routing (flow/eco_vt.tcl); the list is
# applied to the database by flow/eco_apply.tcl.
source flow/eco_vt.tcl
set slew_limit [expr {$::env(ECO_SLEW_LIMIT) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set slew_pins [llength [vt_slew_pins $slew_limit]]
puts $report [format "routed: %d pins over %.0f ps of slew at the slow corner" $slew_pins $slew_limit]
if {$::env(ECO_VT_SWAP) && ($setup_short || $hold_short || $slew_pins)} {
    set masters_before [vt_masters]
    # Any change of a cell makes the global router mark its nets, which crashes unless the
    # router is in incremental mode (signal 11 in GlobalRouter::addDirtyNet). This session's
    # routing is never written, so the mode is not ended.
    global_route -start_incremental
    set setup_swaps [expr {$setup_short ? [vt_repair_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 4] : 0}]
    set hold_swaps [vt_repair_hold $::env(ECO_SETUP_MARGIN) 5]
    set slew_swaps [vt_repair_slew $slew_limit $::env(ECO_HOLD_MARGIN) 3]
    set swaps [vt_write_swaps $masters_before $build/eco_swaps.txt]
    puts $report "eco: $swaps cells swapped, $setup_swaps swaps for setup, $hold_swaps for hold and $slew_swaps for slew; no cell added or moved"
    puts $report [format "after the swaps: %d pins over %.0f ps and %d over %.0f ps of slew at the slow corner" \
        [llength [vt_slew_pins $slew_limit]] $slew_limit [llength [vt_slew_pins $::env(ECO_SLEW_LIMIT)]] $::env(ECO_SLEW_LIMIT)]
    report_figures $report "after the swaps, same parasitics" [timing_figures]
    report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build/eco_paths_after.rpt
    report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -digits 1 >> $build/eco_paths_after.rpt
    puts $report [format "eco stage: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
    close $report
    puts [exec cat $build/eco.rpt]
    exit
}

if {!$::env(ECO_REPAIR) || (!$setup_short && !$hold_short)} {
    puts $report [expr {$::env(ECO_REPAIR) ? "no endpoint short, database unchanged" : "repair off, database unchanged"}]
    close $report
    puts [exec cat $build/eco.rpt]
    exit
}

# held nets
# The SRAM nets end in access stubs that only the route stage draws, so they and their
# drivers and loads are neither edited nor moved.
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        $net setDoNotTouch 1
        lappend held [$net getName]
        foreach load [$net getITerms] {
            [$load getInst] setDoNotTouch 1
        }
    }
}
set held [lsort -unique $held]

# state before the edits
proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
set states [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set states [$net getName] [net_state $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
remove_fillers
global_route -start_incremental
if {$setup_short} { repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) }
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells move: the others are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $states $name] && [dict get $states $name] eq [net_state $net]} continue
    if {[lsearch -sorted -exact $held $name] >= 0} { error "eco: held net $name changed" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts $report "eco: $destroyed routed nets changed"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# routing of the changed nets
# The router needs an access point on every SRAM pin, which it cannot find (see the route
# stage), so the pins go back to their terminals while it runs. Their stubs stay drawn.
foreach name $held {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 0
    }
}
set clock_mterm [[[ord::get_db] findMaster $::env(SRAM_MASTER)] findMTerm clk]
$clock_mterm setSigType SIGNAL
puts "eco: [open_sram_pins $::env(SRAM_MASTER)] sram pins given access terminals"
$clock_mterm setSigType CLOCK
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
puts "eco: [close_sram_pins 0] sram pins reconnected"
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $build/eco.odb

set after [extracted_timing eco_after]
report_figures $report "after the eco" $after
puts $report [format "eco stage: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $report
puts [exec cat $build/eco.rpt]
