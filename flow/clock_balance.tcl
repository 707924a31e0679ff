# Clock branch balancing after the tree is built.
#
# The tree builder balances each clock gate's branch against the others with delay buffers,
# coarsely: in run 6 the branch means at SS ranged over 80 ps on placement parasitics, and
# the extracted means kept that spread (each branch 49 to 64 ps earlier than estimated). The
# ungated registers sat behind 15 delay buffers and were clocked 66 ps after the front end's
# gated registers, which lengthened the front end's paths into the back end and the stream
# inputs' hold.
#
# A branch is the set of flops and SRAM clock pins under one clock gate, or under no gate
# (the clock's root branch). Each branch's mean arrival is compared with the mean over all
# sinks of its clock: an early branch gets delay buffers between its gate and the gate's
# loads, and a late branch loses delay buffers from the chain that feeds it alone. Only
# whole buffers are moved, so a branch within 0.75 of one buffer's delay stays as it is.

proc balance_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return NULL
}

proc balance_clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc balance_arrival {iterm} {
    set inst [$iterm getInst]
    set pin [sta::find_pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { return "" }
    return $arrival
}

# The branches: a dict from "clock gate" (the root name for ungated sinks) to its sinks.
proc balance_branches {} {
    set branches [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} {
            set clock [$inst findITerm CLK]
        } elseif {$master eq $::env(SRAM_MASTER)} {
            set clock [$inst findITerm clk]
        } else {
            continue
        }
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set gate ""
        set root ""
        set current [balance_driver $clock]
        set net [$clock getNet]
        while {$current ne "NULL"} {
            if {$gate eq "" && [string match ICG* [[$current getMaster] getName]]} { set gate $current }
            set input [balance_clock_input $current]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
            set current [balance_driver $input]
        }
        set key [list [$net getName] [expr {$gate eq "" ? "root" : [$gate getName]}]]
        dict lappend branches $key $clock
    }
    return $branches
}

proc balance_mean {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [balance_arrival $iterm]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# The delay buffers that feed one pin alone, nearest the pin first.
proc balance_own_chain {iterm} {
    set chain {}
    set current [balance_driver $iterm]
    while {$current ne "NULL" && [string match delaybuf* [$current getName]]} {
        set output [[$current findITerm Y] getNet]
        if {[llength [$output getITerms]] != 2} break
        lappend chain $current
        set current [balance_driver [$current findITerm A]]
    }
    return $chain
}

set ::balance_count 0
proc balance_clock_branches {buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set branches [balance_branches]
    # mean arrival over all sinks of each clock
    set totals [dict create]
    dict for {key sinks} $branches {
        set clock [lindex $key 0]
        set mean [balance_mean $sinks]
        if {$mean eq ""} continue
        dict set means $key $mean
        dict incr counts $clock [llength $sinks]
        dict set totals $clock [expr {([dict exists $totals $clock] ? [dict get $totals $clock] : 0.0) + $mean * [llength $sinks]}]
    }
    set moves 0
    dict for {key sinks} $branches {
        if {![dict exists $means $key]} continue
        lassign $key clock gate
        set target [expr {[dict get $totals $clock] / [dict get $counts $clock]}]
        set mean [dict get $means $key]
        set step $::env(CTS_DELAY_STEP)
        set buffers [expr {int(round(($target - $mean) / $step))}]
        if {abs($target - $mean) < 0.75 * $step || $buffers == 0} continue
        if {$buffers > 0} {
            # An early branch: buffers ahead of its gate's clock input. Placed there rather
            # than after the gate, they also give the gate's enable the same time (in run 7's
            # first tree the cloned SRAM port gates, with five buffers after them, missed
            # their enable check by 30.9 ps).
            if {$gate eq "root"} continue
            set inst [$block findInst $gate]
            set input [$inst findITerm CLK]
            lassign [$inst getLocation] x y
            for {set i 0} {$i < $buffers} {incr i} {
                incr ::balance_count
                set net [$input getNet]
                set buffer [odb::dbInst_create $block $master balancebuf_$::balance_count]
                set new [odb::dbNet_create $block balancenet_$::balance_count]
                $new setSigType CLOCK
                $input disconnect
                $input connect $new
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $new
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                incr moves
            }
            puts [format "clock balance: %s %s at %.1f ps, target %.1f: %d buffers added" $clock $gate $mean $target $buffers]
        } else {
            # a late branch: delay buffers that feed it alone are taken out
            if {$gate eq "root"} {
                set top [lindex $sinks 0]
                set chain {}
                set iterm $top
                while {1} {
                    set driver [balance_driver $iterm]
                    if {$driver eq "NULL"} break
                    if {[string match delaybuf* [$driver getName]]} {
                        set chain [balance_own_chain $iterm]
                        if {[llength $chain]} break
                    }
                    set iterm [balance_clock_input $driver]
                    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
                }
            } else {
                set chain [balance_own_chain [[$block findInst $gate] findITerm CLK]]
            }
            set removed 0
            foreach buffer [lrange $chain 0 [expr {-$buffers - 1}]] {
                set input [[$buffer findITerm A] getNet]
                set output [[$buffer findITerm Y] getNet]
                foreach load [$output getITerms] {
                    if {[$load isOutputSignal]} continue
                    $load disconnect
                    $load connect $input
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                incr removed
                incr moves
            }
            puts [format "clock balance: %s %s at %.1f ps, target %.1f: %d of %d delay buffers removed" $clock $gate $mean $target $removed [expr {-$buffers}]]
        }
    }
    return $moves
}

proc balance_report {file title} {
    set report [open $file a]
    puts $report $title
    dict for {key sinks} [balance_branches] {
        set mean [balance_mean $sinks]
        if {$mean eq ""} continue
        puts $report [format "%-8s %-55s %5d sinks, mean arrival %.1f ps at SS" {*}$key [llength $sinks] $mean]
    }
    close $report
}
