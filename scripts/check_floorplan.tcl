set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_BUILD)/place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

proc microns {value} { ord::dbu_to_microns $value }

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

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - $::env(ASPECT_RATIO)) < 0.01} [format "die %.2f x %.2f um, %.3f times as wide as tall" [microns [$die dx]] [microns [$die dy]] $ratio]
set used 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $::env(SRAM_MASTER)} { lappend srams $inst }
}
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
check {$utilization >= $::env(UTILIZATION) - 0.01 && $utilization <= $::env(UTILIZATION) + 0.07} \
    [format "utilization %.1f%% with cells, taps and SRAMs, sized for %.0f%%" [expr {100 * $utilization}] [expr {100 * $::env(UTILIZATION)}]]

# srams
# Each lies inside the core and overlaps no other. In release 1.x it lies on its side with
# its pins on M5 tracks. In the upright floorplan it stands with its pin edge toward the
# centre, bank 0 west (MY) and bank 1 east (R0), with its pins on M4 tracks.
check {[llength $srams] == 6} "[llength $srams] SRAMs"
set upright [expr {$::env(FLOORPLAN) eq "upright"}]
set track_layer [$tech findLayer [expr {$upright ? "M4" : "M5"}]]
if {$upright} {
    lassign [[$block findTrackGrid $track_layer] getGridPatternY 0] track_origin track_count track_step
} else {
    lassign [[$block findTrackGrid $track_layer] getGridPatternX 0] track_origin track_count track_step
}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    if {$upright} {
        set west [expr {([$box xMin] + [$box xMax]) / 2 < $die_centre}]
        set pin [[$inst findITerm {rd_out[0]}] getBBox]
        set facing [expr {$west ? [$pin xMax] == [$box xMax] : [$pin xMin] == [$box xMin]}]
        set bank [expr {[regexp {bank\\?\[1\\?\]} $name] ? 1 : 0}]
        check {[$inst getOrient] eq ($west ? "MY" : "R0") && $facing && $bank == !$west} \
            "$name stands upright ([$inst getOrient]) in the [expr {$west ? "west" : "east"}] columns, pins toward the centre"
    } else {
        check {[$inst getOrient] in {R90 R270 MXR90 MYR90}} "$name lies on its side ([$inst getOrient])"
    }
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name inside the core"
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set centre [expr {$upright ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
        if {($centre - $track_origin) % $track_step != 0} { incr off_track }
    }
    check {$off_track == 0} "$name signal pins on [$track_layer getName] tracks ($off_track off)"
    set overlaps {}
    foreach other $srams {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {!([$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin])} {
            lappend overlaps [$other getName]
        }
    }
    check {[llength $overlaps] == 0} "$name overlaps no other SRAM $overlaps"
}

# srams and grid against the start
# A release that starts from another's database keeps its SRAM places and its M5 and M6 grid.
proc floorplan_shapes {block} {
    set shapes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
            lappend shapes [list sram [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M5 M6}} continue
                lappend shapes [list $layer [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}
if {[info exists ::env(FLOORPLAN_REFERENCE)] && $::env(FLOORPLAN_REFERENCE) ne ""} {
    set reference [odb::dbDatabase_create]
    odb::read_db $reference $::env(FLOORPLAN_REFERENCE)
    set expected [floorplan_shapes [[$reference getChip] getBlock]]
    set found [floorplan_shapes $block]
    set sram_count [llength [lsearch -all -index 0 $expected sram]]
    set known [dict create]
    foreach shape $expected { dict set known $shape 1 }
    set differ [llength [lmap shape $found {expr {[dict exists $known $shape] ? [continue] : $shape}}]]
    check {$sram_count == 6 && [llength $found] == [llength $expected] && $differ == 0} \
        "SRAM places and M5 and M6 grid as in $::env(FLOORPLAN_REFERENCE) ([llength $expected] shapes, $differ differ)"
}

# keep-outs
# Rows stop SRAM_HALO short of every SRAM. Cells are held to it once they are legalized.
set halo [ord::microns_to_dbu $::env(SRAM_HALO)]
proc near_sram {box} {
    foreach sram $::srams {
        set sram_box [$sram getBBox]
        if {[$box xMax] > [$sram_box xMin] - $::halo && [$box xMin] < [$sram_box xMax] + $::halo && [$box yMax] > [$sram_box yMin] - $::halo && [$box yMin] < [$sram_box yMax] + $::halo} {
            return [$sram getName]
        }
    }
    return ""
}
set rows_near 0
foreach row [$block getRows] {
    if {[near_sram [$row getBBox]] ne ""} { incr rows_near }
}
check {$rows_near == 0} "no row within $::env(SRAM_HALO) um of an SRAM ($rows_near)"
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % [[[lindex [$block getRows] 0] getSite] getHeight]} {
        set legal 0
        break
    }
}
if {$legal} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set sram [near_sram [$inst getBBox]]
        if {$sram ne ""} {
            incr intruders
            puts "  [$inst getName] within the keep-out of $sram"
        }
    }
    check {$intruders == 0} "no cell within $::env(SRAM_HALO) um of an SRAM ($intruders)"
} else {
    puts "note: cells are not legalized yet, so only the rows are held to the keep-outs"
}

# sram supply vias
# Every M4 supply stripe of every SRAM must meet the grid through at least two vias.
foreach net_name {VDD VSS} {
    set cuts($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            lappend cuts($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}
foreach inst $srams {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set inside {}
        foreach cut $cuts($net_name) {
            lassign $cut x0 y0 x1 y1
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} { lappend inside $cut }
        }
        set stripes 0
        set bare 0
        set total 0
        foreach geometry [[$inst findITerm $net_name] getGeometries] {
            lassign $geometry layer stripe
            if {[$layer getName] ne "M4"} continue
            incr stripes
            set count 0
            foreach cut $inside {
                lassign $cut x0 y0 x1 y1
                if {$x0 >= [$stripe xMin] && $x1 <= [$stripe xMax] && $y0 >= [$stripe yMin] && $y1 <= [$stripe yMax]} { incr count }
            }
            if {$count < 2} { incr bare }
            incr total $count
        }
        check {$stripes > 0 && $bare == 0} "[$inst getName] $net_name: $total vias on $stripes M4 stripes, $bare stripes with fewer than two"
    }
}

# row supplies
# Every row piece must reach the straps through an M2 via of each supply. A piece in a
# channel narrower than the strap pitch can miss every strap pair.
set bare_rows 0
set row_pieces 0
foreach net_name {VDD VSS} {
    set m2_vias($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "M2"} continue
            lappend m2_vias($net_name) [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
        }
    }
}
foreach row [$block getRows] {
    incr row_pieces
    set box [$row getBBox]
    set missing {}
    foreach net_name {VDD VSS} {
        set found 0
        foreach cut $m2_vias($net_name) {
            lassign $cut x0 x1 y0 y1
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y1 >= [$box yMin] && $y0 <= [$box yMax]} {
                set found 1
                break
            }
        }
        if {!$found} { lappend missing $net_name }
    }
    if {[llength $missing]} {
        incr bare_rows
        if {$bare_rows <= 10} {
            puts [format "  row %s at x %.3f to %.3f, y %.3f has no M2 via of %s" [$row getName] [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] $missing]
        }
    }
}
check {$row_pieces > 0 && $bare_rows == 0} "$row_pieces row pieces, $bare_rows without an M2 via of each supply"

# pin sides
set sides {
    top {s_axis_*}
    bottom {m_axis_*}
    left {clk rst_n ring_clk ring_rst_n ring_in_* scan_in* scan_en test_mode}
    right {ring_out_* scan_out*}
}
set misplaced 0
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set expected $side } }
    }
    set box [$bterm getBBox]
    set side [expr {[$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" : [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "inside"}]
    if {$expected eq "" || $side ne $expected} {
        puts "  port $name on the $side edge, expected [expr {$expected eq "" ? "none" : $expected}]"
        incr misplaced
    }
}
check {$misplaced == 0} "[expr {$signal_ports - $misplaced}] of $signal_ports ports on their edges"

# layers
# Signals stay on M1 to M7, and only the supplies reach M8 and M9.
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check {[$block getMaxRoutingLayer] <= $top_level} "routing limited to $::env(SIGNAL_LAYERS)"
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
        }
    }
}
check {$high == 0} "no signal pin above $top_layer ($high)"
puts "note: routed wires above $top_layer are left to sign-off's routing check"
foreach layer {M8 M9} {
    set straps 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} { incr straps }
            }
        }
    }
    check {$straps > 0} "$layer carries $straps supply straps"
}

# scan chains
# Follow each chain from scan_in through SI and QN to scan_out, passing lockup latches and
# any buffers, inverters and delay cells that repair put on the way.
# an AND gate passes the chain only if its other input is scan_en, through buffers and delay cells
proc gated_by_scan_en {inst pin} {
    set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
    set net [$other getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "scan_en"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
proc next_stage {net port} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        dict set ::chain_nets [$net getName] 1
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return port }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} { return $iterm }
            if {[string match DLL* $master] && $pin eq "D"} { return $iterm }
            if {[regexp {^(BUF|INV|HB)} $master]} { lappend queue [[[$iterm getInst] findITerm Y] getNet] }
            if {[regexp {^AND2} $master] && [gated_by_scan_en [$iterm getInst] $pin]} { lappend queue [[[$iterm getInst] findITerm Y] getNet] }
        }
    }
    return ""
}
set chained {}
set chain_nets {}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port "scan_out\[$chain\]"
    set next [next_stage [[$block findBTerm "scan_in\[$chain\]"] getNet] $port]
    set length 0
    set previous_root ""
    set latched 0
    set broken ""
    while {$next ne "" && $next ne "port"} {
        set inst [$next getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set latched 1
            set next [next_stage [[$inst findITerm Q] getNet] $port]
            continue
        }
        set root [clock_root [$inst findITerm CLK]]
        if {$previous_root ne "" && $root ne $previous_root && !$latched} {
            set broken "([$inst getName] changes clock without a lockup latch)"
        }
        set latched 0
        set previous_root $root
        dict set chained [$inst getName] $chain
        incr length
        set next [next_stage [[$inst findITerm QN] getNet] $port]
    }
    check {$next eq "port" && $broken eq ""} "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\] $broken"
    lappend lengths $length
}
set spares [expr {[info exists ::env(SPARE_REFERENCE)] && $::env(SPARE_REFERENCE) ne ""}]
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$spares && [regexp {^spare_g[0-9]+_} [$inst getName]]} {
        incr spare_flops
    } else {
        incr flops
    }
}
if {$spares} {
    # Spare flops stay off the chains and are held to that below, so they are not counted here.
    set on_chains [llength [lsearch -all -not -regexp [dict keys $chained] {^spare_g[0-9]+_}]]
    check {$on_chains == $flops} "$on_chains of $flops scan flops on the chains, $spare_flops spare flops left out"
} else {
    check {[dict size $chained] == $flops} "[dict size $chained] of $flops scan flops on the chains"
}
# Register clones made after stitching join the chain of their original.
set clones [llength [lsearch -all [dict keys $chained] *_clone*]]
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 + $clones} "chain lengths $lengths, $clones clones"

# spare cells
# Each group ties every input low through its own tie cell and leaves its outputs open. The
# reference is the spare stage's database, which holds every group's cells but its flop,
# because the flop is added after the clock tree. Distances are Manhattan, between the
# centres of bounding boxes. A metal-only change lists the spare cells that it uses in
# SPARE_USED: each of them keeps its place, has every input driven and drives a net, and
# may sit on a clock net; every other spare stays tied and open.
proc spare_group {name} {
    if {[regexp {^(spare_g[0-9]+)_} $name -> group]} { return $group }
    return ""
}
set um [$block getDefUnits]
proc box_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::um}]]
}
proc register_master {master} { regexp {^(SDFH|DFF|DLL)} $master }
proc spare_fault {message} {
    if {[incr ::spare_faults] <= 10} { puts "  $message" }
}
if {$spares} {
    set spare_file $::env(SPARE_REFERENCE)
    check {[file isfile $spare_file]} "spare reference $spare_file present"
}
set used [dict create]
if {$spares && [info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used_file $::env(SPARE_USED)
    check {[file isfile $used_file]} "list of used spare cells $used_file present"
    if {[file isfile $used_file]} {
        set in [open $used_file]
        while {[gets $in line] >= 0} {
            set name [string trim $line]
            if {$name eq ""} continue
            if {![regexp {^spare_g[0-9]+_} $name]} { error "check_floorplan: $used_file: $name is not a spare cell" }
            dict set used $name 1
        }
        close $in
    }
}
if {$spares && [file isfile $spare_file]} {
    set spare_db [odb::dbDatabase_create]
    odb::read_db $spare_db $spare_file
    set expected [dict create]
    set groups [dict create]
    foreach inst [[[$spare_db getChip] getBlock] getInsts] {
        set group [spare_group [$inst getName]]
        if {$group eq ""} continue
        dict set expected [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        dict set groups $group 1
    }
    odb::dbDatabase_destroy $spare_db
    set groups [lsort [dict keys $groups]]

    # spare cells of the block, by group
    set members [dict create]
    foreach inst [$block getInsts] {
        set group [spare_group [$inst getName]]
        if {$group eq ""} continue
        dict lappend members $group $inst
    }

    # places
    set spare_faults 0
    set missing 0
    set moved 0
    set remastered 0
    set extra 0
    dict for {name place} $expected {
        lassign $place master location orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr missing
            set fault missing
        } elseif {[[$inst getMaster] getName] ne $master} {
            incr remastered
            set fault "[[$inst getMaster] getName], not $master"
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
            set fault "at [$inst getLocation] [$inst getOrient], not $location $orient"
        } else {
            continue
        }
        spare_fault "$name $fault"
    }
    dict for {group insts} $members {
        foreach inst $insts {
            set name [$inst getName]
            if {[dict exists $expected $name]} continue
            if {$name eq "${group}_flop" && $group in $groups} continue
            incr extra
            spare_fault "$name is not in $spare_file"
        }
    }
    check {[dict size $expected] > 0 && $missing + $moved + $remastered + $extra == 0} \
        "[dict size $expected] spare cells of [llength $groups] groups as in $spare_file ($missing missing, $moved moved, $remastered of another master, $extra not in it)"

    # group centres, from every cell of a group but its flop
    set centres [dict create]
    dict for {group insts} $members {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst $insts {
            if {[$inst getName] eq "${group}_flop"} continue
            lassign [box_centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} { dict set centres $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }

    # flops
    set spare_faults 0
    set flop_reach 5.0
    set placed_flops 0
    set far 0
    set worst 0.0
    foreach group $groups {
        set flop [$block findInst ${group}_flop]
        if {$flop eq "NULL" || ![register_master [[$flop getMaster] getName]] || [$flop getPlacementStatus] in {NONE UNPLACED} || ![dict exists $centres $group]} {
            spare_fault "${group} has no placed flop"
            continue
        }
        incr placed_flops
        lassign [box_centre $flop] x y
        lassign [dict get $centres $group] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $flop_reach} {
            incr far
            spare_fault [format "%s_flop %.2f um from its group's centre" $group $distance]
        }
    }
    set spare_flop_count 0
    foreach inst [concat {*}[dict values $members]] {
        if {[register_master [[$inst getMaster] getName]]} { incr spare_flop_count }
    }
    check {$placed_flops == [llength $groups] && $spare_flop_count == $placed_flops && $far == 0} \
        [format "%d spare flops for %d groups, %d of them within %.0f um of their group's centre (worst %.2f um)" \
            $spare_flop_count [llength $groups] [expr {$placed_flops - $far}] $flop_reach $worst]

    # tie nets
    set spare_faults 0
    set input_pins 0
    set off_tie 0
    set bad_ties 0
    set outside 0
    set used_inputs 0
    set undriven 0
    foreach group $groups {
        set insts [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
        set ties [lmap inst $insts {expr {[string match TIELO* [[$inst getMaster] getName]] ? $inst : [continue]}}]
        set tie_net NULL
        if {[llength $ties] == 1} { set tie_net [[[lindex $ties 0] findITerm L] getNet] }
        if {$tie_net eq "NULL"} {
            incr bad_ties
            spare_fault "$group has [llength $ties] tie cells and no tie net"
        } else {
            set drivers [lmap iterm [$tie_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {[llength $drivers] != 1 || [llength [$tie_net getBTerms]]} {
                incr bad_ties
                spare_fault "[$tie_net getName] has [llength $drivers] drivers and [llength [$tie_net getBTerms]] ports"
            }
            foreach iterm [$tie_net getITerms] {
                if {[spare_group [[$iterm getInst] getName]] ne $group} {
                    incr outside
                    spare_fault "[$tie_net getName] reaches [[$iterm getInst] getName]"
                }
            }
        }
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                if {[dict exists $used [$inst getName]]} {
                    incr used_inputs
                    set net [$iterm getNet]
                    set drivers [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]] +
                        [llength [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]]}]
                    if {$drivers != 1} {
                        incr undriven
                        spare_fault "used [$inst getName]/[[$iterm getMTerm] getName] has $drivers drivers"
                    }
                    continue
                }
                incr input_pins
                if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
                    incr off_tie
                    spare_fault "[$inst getName]/[[$iterm getMTerm] getName] is not on its group's tie net"
                }
            }
        }
    }
    check {$input_pins > 0 && $off_tie + $bad_ties + $outside == 0} \
        "[expr {$input_pins - $off_tie}] of $input_pins spare input pins on their group's tie net, [expr {[llength $groups] - $bad_ties}] of [llength $groups] tie nets driven by their tie cell alone, $outside loads outside their group"
    if {[dict size $used]} {
        check {$undriven == 0} "[expr {$used_inputs - $undriven}] of $used_inputs input pins of the [dict size $used] used spare cells driven once"
    }

    # outputs
    set spare_faults 0
    set outputs 0
    set connected 0
    set idle [dict keys $used]
    dict for {group insts} $members {
        foreach inst $insts {
            if {[string match TIELO* [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
                if {[dict exists $used [$inst getName]]} {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] + [[$iterm getNet] getBTermCount] > 1} {
                        set idle [lsearch -all -inline -not -exact $idle [$inst getName]]
                    }
                    continue
                }
                incr outputs
                if {[$iterm getNet] ne "NULL"} {
                    incr connected
                    spare_fault "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
                }
            }
        }
    }
    check {$outputs > 0 && $connected == 0} "[expr {$outputs - $connected}] of $outputs spare outputs open"
    if {[dict size $used]} {
        check {[llength $idle] == 0} "[expr {[dict size $used] - [llength $idle]}] of [dict size $used] used spare cells drive a load [join $idle { }]"
    }

    # clocks
    # The clock nets are every net that clk or ring_clk reaches through cells other than
    # registers, SRAMs and the enable side of clock gates.
    set spare_faults 0
    set clock_nets [dict create]
    set queue [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [register_master [$master getName]]} continue
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    set clocked_pins 0
    dict for {name net} $clock_nets {
        foreach iterm [$net getITerms] {
            if {[spare_group [[$iterm getInst] getName]] ne "" && ![dict exists $used [[$iterm getInst] getName]]} {
                incr clocked_pins
                spare_fault "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on clock net $name"
            }
        }
    }
    set clocked_flops 0
    foreach group $groups {
        set flop [$block findInst ${group}_flop]
        if {$flop eq "NULL" || [$flop findITerm CLK] eq "NULL" || [dict exists $used ${group}_flop]} continue
        set root [clock_root [$flop findITerm CLK]]
        if {$root ne ""} {
            incr clocked_flops
            spare_fault "${group}_flop clocked from $root"
        }
    }
    check {[dict size $clock_nets] > 0 && $clocked_pins + $clocked_flops == 0} \
        "no spare pin on the [dict size $clock_nets] clock nets from clk and ring_clk ($clocked_pins), no spare flop clocked from a port ($clocked_flops)"

    # scan chains
    set spare_faults 0
    set scan_pins 0
    dict for {name _} $chain_nets {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[spare_group [[$iterm getInst] getName]] ne ""} {
                incr scan_pins
                spare_fault "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on chain net $name"
            }
        }
    }
    check {[dict size $chain_nets] > 0 && $scan_pins == 0} "no spare pin on the [dict size $chain_nets] nets of the scan chains ($scan_pins)"

    # registers near a group
    set spare_faults 0
    set register_reach $::env(SPARE_REACH)
    set registers 0
    set beyond 0
    set worst 0.0
    set group_centres [dict values $centres]
    foreach inst [$block getInsts] {
        if {[spare_group [$inst getName]] ne "" || ![register_master [[$inst getMaster] getName]]} continue
        incr registers
        lassign [box_centre $inst] x y
        set nearest Inf
        foreach centre $group_centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$nearest > $worst} { set worst $nearest }
        if {$nearest > $register_reach} {
            incr beyond
            spare_fault [format "%s %.2f um from the nearest spare group" [$inst getName] $nearest]
        }
    }
    check {$registers > 0 && $beyond == 0} \
        [format "%d of %d registers within %.0f um of a spare group's centre (worst %.2f um)" [expr {$registers - $beyond}] $registers $register_reach $worst]
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
