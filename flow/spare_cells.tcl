# SPARE_STEP=cells lays every group but its flop into release 2.0's placed database, and
# SPARE_STEP=flops adds the flops to the tree stage's database. Every other cell is locked
# while the spares are legalized, and either step stops if any of them moved.
set build $::env(FLOW_BUILD)
set step $::env(SPARE_STEP)
if {$step eq "cells"} {
    read_db $::env(SPARE_START)
} elseif {$step eq "flops"} {
    read_db $build/cts.odb
} else {
    error "spare cells: SPARE_STEP is '$step', not cells or flops"
}
set block [ord::get_db_block]
set vt $::env(SPARE_VT)

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spare cells: no master $name" }
    return $master
}

# cell kinds of a group, name and master
# Each kind is the smallest drive of its function that the flow allows (x1 or above, since
# the platform bars every cell below x1 drive), in the flavour most of the logic uses.
set kinds [list \
    [list nand2_0 NAND2x1_ASAP7_75t_$vt] [list nand2_1 NAND2x1_ASAP7_75t_$vt] \
    [list nor2_0 NOR2x1_ASAP7_75t_$vt] [list nor2_1 NOR2x1_ASAP7_75t_$vt] \
    [list inv_0 INVx1_ASAP7_75t_$vt] [list inv_1 INVx1_ASAP7_75t_$vt] \
    [list aoi22 AOI22x1_ASAP7_75t_$vt] [list oai22 OAI22x1_ASAP7_75t_$vt] \
    [list xor2 XOR2x1_ASAP7_75t_$vt] [list and2 AND2x2_ASAP7_75t_$vt] \
    [list buf BUFx2_ASAP7_75t_$vt]]
# A group in an SRAM pin channel also holds delay cells for hold at the SRAM inputs.
set channel_kinds [list [list hb4_0 $::env(SPARE_HOLD_CELL)] [list hb4_1 $::env(SPARE_HOLD_CELL)]]
set tie_kind [list tie TIELOx1_ASAP7_75t_$vt]
set flop_kind [list flop SDFHx1_ASAP7_75t_$vt]

proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# Every cell that is not new is locked while the new ones are legalized, and set back after.
proc legalize_new {new} {
    set block [ord::get_db_block]
    set places [dict create]
    set fresh [dict create]
    foreach inst $new { dict set fresh [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $fresh [$inst getName]]} continue
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $fresh [$inst getName]]} continue
        if {[dict get $places [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} { incr moved }
    }
    return $moved
}

set um [ord::microns_to_dbu 1]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

if {$step eq "cells"} {
    # places
    # The SRAM columns split the core into the centre and the pin channels between
    # neighbouring columns. The centre gets a grid of groups no more than SPARE_PITCH apart
    # both ways, and each channel SPARE_CHANNEL_GROUPS groups spread evenly along it.
    set core [$block getCoreArea]
    set halo [ord::microns_to_dbu $::env(SRAM_HALO)]
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
    }
    set columns [lsort -unique -integer -index 0 $columns]
    set gaps {}
    for {set i 1} {$i < [llength $columns]} {incr i} {
        lappend gaps [list [expr {[lindex $columns [expr {$i - 1}] 1] + $halo}] [expr {[lindex $columns $i 0] - $halo}]]
    }
    set widest [lindex [lsort -integer -decreasing -index 2 [lmap gap $gaps {list {*}$gap [expr {[lindex $gap 1] - [lindex $gap 0]}]}]] 0]
    set y0 [$core yMin]
    set y1 [$core yMax]
    set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
    set targets {}
    lassign $widest x0 x1
    set ncol [expr {int(ceil(double($x1 - $x0) / $pitch))}]
    set nrow [expr {int(ceil(double($y1 - $y0) / $pitch))}]
    for {set j 0} {$j < $nrow} {incr j} {
        for {set i 0} {$i < $ncol} {incr i} {
            lappend targets [list centre [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $ncol}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $nrow}]]
        }
    }
    set channel 0
    foreach gap $gaps {
        lassign $gap gx0 gx1
        if {$gx0 == $x0} continue
        incr channel
        set count $::env(SPARE_CHANNEL_GROUPS)
        for {set k 0} {$k < $count} {incr k} {
            lappend targets [list channel [expr {($gx0 + $gx1) / 2.0}] [expr {$y0 + ($k + 0.5) * ($y1 - $y0) / $count}]]
        }
    }
    puts [format "spare cells: centre %.2f to %.2f um, %d x %d groups at %.2f x %.2f um; %d channels of %d groups" \
        [expr {$x0 / double($um)}] [expr {$x1 / double($um)}] $ncol $nrow \
        [expr {($x1 - $x0) / double($ncol) / $um}] [expr {($y1 - $y0) / double($nrow) / $um}] $channel $::env(SPARE_CHANNEL_GROUPS)]

    # groups
    # The cells of a group start in two rows around its place, and the detailed placer then
    # moves them to the nearest free sites. The combinational cells, the tie cell and the tie
    # net are fixed and marked do-not-touch, so that no later placement or repair moves,
    # resizes, buffers or removes them.
    set new {}
    set fixed {}
    set ties {}
    set index 0
    set report [open $build/spares.rpt w]
    puts $report "# group region target_x_um target_y_um cells"
    foreach target $targets {
        lassign $target region tx ty
        set group [format spare_g%03d $index]
        incr index
        set members [concat $kinds [expr {$region eq "channel" ? $channel_kinds : {}}] [list $tie_kind]]
        set width 0
        foreach kind $members { incr width [[master_of [lindex $kind 1]] getWidth] }
        set half [expr {($width + 1) / 2}]
        set x [expr {int($tx) - $half / 2}]
        set y [expr {int($ty) - $row_height}]
        set start_x $x
        set insts {}
        foreach kind $members {
            lassign $kind name master_name
            set master [master_of $master_name]
            set inst [odb::dbInst_create $block $master ${group}_$name]
            if {$inst eq "NULL"} { error "spare cells: ${group}_$name exists" }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            if {$x - $start_x > $half} {
                set x $start_x
                incr y $row_height
            }
            lappend insts $inst
        }
        set tie [lindex $insts end]
        set net [odb::dbNet_create $block ${group}_tie_lo]
        [$tie findITerm L] connect $net
        foreach inst [lrange $insts 0 end-1] {
            foreach iterm [input_iterms $inst] { $iterm connect $net }
        }
        lappend ties $net
        lappend new {*}$insts
        puts $report [format "%s %s %.3f %.3f %d" $group $region [expr {$tx / $um}] [expr {$ty / $um}] [llength $insts]]
    }
    close $report
    global_connect
    set moved [legalize_new $new]
    foreach inst $new {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    foreach net $ties { $net setDoNotTouch 1 }
    check_placement -verbose
    puts "spare cells: [llength $targets] groups, [llength $new] cells, $moved other cells moved"
    if {$moved} { error "spare cells: $moved functional cells moved" }
    write_db $build/spares.odb
} else {
    # flops
    # The tree stage's scan order takes every SDFH flop into the chains and stops on one whose
    # clock comes from no port, so the flops join after it, each beside its group with every
    # pin but QN on the tie net. A flop stays PLACED and free.
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
        dict lappend groups $group $inst
    }
    if {![dict size $groups]} { error "spare cells: no groups in cts.odb" }
    set new {}
    dict for {group insts} $groups {
        if {[$block findInst ${group}_flop] ne "NULL"} { error "spare cells: ${group}_flop exists" }
        set sx 0
        set sy 0
        foreach inst $insts {
            set box [$inst getBBox]
            incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$sx / [llength $insts]}]
        set y [expr {$sy / [llength $insts]}]
        set net [$block findNet ${group}_tie_lo]
        if {$net eq "NULL"} { error "spare cells: no ${group}_tie_lo" }
        set master [master_of [lindex $flop_kind 1]]
        set flop [odb::dbInst_create $block $master ${group}_flop]
        $net setDoNotTouch 0
        foreach iterm [input_iterms $flop] { $iterm connect $net }
        $net setDoNotTouch 1
        $flop setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $row_height / 2}]
        $flop setPlacementStatus PLACED
        lappend new $flop
    }
    global_connect
    set moved [legalize_new $new]
    check_placement -verbose
    puts "spare cells: [llength $new] flops, $moved other cells moved"
    if {$moved} { error "spare cells: $moved other cells moved" }
    write_db $build/cts.odb
}
