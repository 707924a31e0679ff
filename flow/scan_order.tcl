# scan order by clock leaf
# The chains stitched at global placement are taken apart and stitched again once the tree is
# built, leaf by leaf, so that neighbours on a chain share a leaf buffer wherever they can.
# Leaves are swept in columns north and south from west to east, and the flops of a leaf are
# visited nearest first. The ring_clk flops still come first, behind chain 0's lockup latch.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc clock_source {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
}

proc scan_net_of {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} { return $net }
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]/[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# chain heads and tails
# A head is the net that feeds the first scan input behind the port and its input buffer.
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next ""
                break
            }
            if {[string match BUF* $master] && ![$iterm isOutputSignal]} { set next [output_net [$iterm getInst]] }
        }
        if {$next eq ""} break
        set net $next
    }
    lappend heads $net
    if {[$block findInst scan_out_gate_$chain] eq "NULL"} { error "scan order: no scan_out_gate_$chain" }
}
set lockups [lmap inst [$block getInsts] {expr {[string match scan_lockup_* [$inst getName]] ? $inst : [continue]}}]
if {[llength $lockups] != 1} { error "scan order: [llength $lockups] lockup latches, one expected" }
set lockup [lindex $lockups 0]

# unstitch
# Buffers that repair put on a chain are left without loads and removed.
set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set released {}
foreach iterm [concat [lmap inst $flops {$inst findITerm SI}] [list [$lockup findITerm D]] \
    [lmap chain [lsearch -all $heads *] {[$block findInst scan_out_gate_$chain] findITerm A}]] {
    if {[$iterm getNet] ne "NULL"} { lappend released [[$iterm getNet] getName] }
    $iterm disconnect
}
set head_names [lmap net $heads {$net getName}]
set removed 0
while {[llength $released]} {
    set released [lassign $released name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || $name in $head_names} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads]} continue
    set driver [lindex [$net getITerms] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set buffer [$driver getInst]
    lappend released [[[$buffer findITerm A] getNet] getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
}

# leaf order
set column_width [ord::microns_to_dbu 20]
set leaves [dict create]
foreach inst $flops {
    set root [clock_source [$inst findITerm CLK]]
    if {$root eq ""} { error "scan order: [$inst getName] has no clock from a port" }
    dict lappend leaves [list $root [[[$inst findITerm CLK] getNet] getName]] $inst
}
set sweep {}
dict for {key members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set column [expr {$x / $column_width}]
    lappend sweep [list [expr {[lindex $key 0] eq "ring_clk" ? 0 : 1}] $column [expr {$column % 2 ? -$y : $y}] $members]
}
set order {}
set last_x 0
set last_y 0
foreach leaf [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $sweep]]] {
    set members [lindex $leaf 3]
    while {[llength $members]} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $members $best]
        set members [lreplace $members $best $best]
        lassign [$inst getLocation] last_x last_y
        lappend order $inst
    }
}

# stitch
set total [llength $order]
set report [open $::env(FLOW_BUILD)/scan_chains.rpt w]
set changes 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set previous_net [lindex $heads $chain]
    set previous_root ""
    set previous_leaf ""
    set leaf_changes 0
    foreach inst [lrange $order $first $last] {
        set clock [$inst findITerm CLK]
        set root [clock_source $clock]
        if {$previous_root ne "" && $root ne $previous_root} {
            if {$chain != 0 || $changes} { error "scan order: chain $chain changes clock at [$inst getName] without a lockup latch" }
            [$lockup findITerm D] connect $previous_net
            set previous_net [[$lockup findITerm Q] getNet]
            $lockup setLocation {*}[$inst getLocation]
            $lockup setPlacementStatus PLACED
            incr changes
        }
        if {$previous_leaf ne "" && [$clock getNet] ne $previous_leaf} { incr leaf_changes }
        [$inst findITerm SI] connect $previous_net
        set previous_net [scan_net_of [$inst findITerm QN]]
        set previous_root $root
        set previous_leaf [$clock getNet]
    }
    set gate [$block findInst scan_out_gate_$chain]
    [$gate findITerm A] connect $previous_net
    $gate setLocation {*}[[lindex $order $last] getLocation]
    $gate setPlacementStatus PLACED
    puts $report "chain $chain: [expr {$last - $first + 1}] flops, $leaf_changes leaf changes"
}
if {[llength [lsearch -all -index 0 $sweep 0]] && !$changes} { error "scan order: the lockup latch was not used" }
close $report
puts "scan order: $total flops in $chains chains by [dict size $leaves] leaves, $removed chain buffers removed"
