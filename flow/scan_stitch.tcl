set block [ord::get_db_block]
set db [ord::get_db]

# the clock port that reaches a register pin, through clock gates and buffers
proc clock_root {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} { return $net }
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]/[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
    return $net
}

# flops by clock, in sweep order
# The ring_clk flops come first, then the clk flops in columns swept north and south from
# west to east, so each of the equal chains covers one stretch of the block.
set column_width 10.0
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "[$inst getName] has no clock from a port" }
    lassign [$inst getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    dict lappend domains $root [list $column $key [$inst getName]]
}
set roots [lsort [dict keys $domains]]
if {"ring_clk" in $roots} { set roots [linsert [lsearch -all -inline -not $roots ring_clk] 0 ring_clk] }
set order {}
foreach root $roots {
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $root]]] {
        lappend order [list [lindex $item 2] $root]
    }
}

# stitch
# A DLLx1 lockup latch on the launching clock stands wherever a chain changes clock.
set chains $::env(SCAN_CHAINS)
set total [llength $order]
set lockup_master [$db findMaster $::env(LOCKUP_MASTER)]
set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$gate_master eq "NULL" || $scan_en_net eq "NULL"} { error "scan: no $::env(SCAN_OUT_GATE) or no scan_en net" }
set report [open $::env(FLOW_BUILD)/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous_net
    }
    set previous_root ""
    set previous_clock ""
    set changes 0
    puts $report "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [expr {$last - $first + 1}] flops"
    foreach item [lrange $order $first $last] {
        lassign $item name root
        set inst [$block findInst $name]
        if {$previous_root ne "" && $root ne $previous_root} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$changes"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${changes}_q"]
            [$latch findITerm Q] connect $previous_net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            puts $report "  lockup [$latch getName] from $previous_root to $root"
            incr changes
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [net_of [$inst findITerm QN]]
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_root $root
        puts $report "  $name"
    }
    # Each scan_out is gated with scan_en, so that in func it is a known 0 after reset
    # instead of the last flop's unreset state.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_en_net
    set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $out_net
    $scan_out connect $out_net
    $gate setLocation {*}[[$block findInst [lindex $order $last 0]] getLocation]
    $gate setPlacementStatus PLACED
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
}
close $report
puts "scan: $total flops in $chains chains, $lockups lockup latches"
