set build $::env(FLOW_BUILD)
set pins $::env(TRIAL_PINS)
read_db $build/pdn.odb
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]

# sram pins and their buffers
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    set origin [$inst getBBox]
    set real {0 0}
    set master {0 0}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {$other ne $iterm} { dict lappend buffers [$inst getName] [[$other getInst] getName] }
        }
        set box [$iterm getBBox]
        set real_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set real_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set box [[$iterm getMTerm] getBBox]
        set master_x [expr {[$origin xMin] + ([$box xMin] + [$box xMax]) / 2}]
        set master_y [expr {[$origin yMin] + ([$box yMin] + [$box yMax]) / 2}]
        set real [list [expr {[lindex $real 0] + $real_x}] [expr {[lindex $real 1] + $real_y}]]
        set master [list [expr {[lindex $master 0] + $master_x}] [expr {[lindex $master 1] + $master_y}]]

        # stand-in port on the pin's net
        if {$pins eq "sram"} continue
        set x [expr {$pins eq "real" ? $real_x : $master_x}]
        set y [expr {$pins eq "real" ? $real_y : $master_y}]
        $iterm disconnect
        set bterm [odb::dbBTerm_create $net "stand_in/[$inst getName]/[[$iterm getMTerm] getName]"]
        $bterm setSigType SIGNAL
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m4 [expr {$x - 12}] [expr {$y - 12}] [expr {$x + 12}] [expr {$y + 12}]
        $bpin setPlacementStatus FIRM
    }
    set count [llength [dict get $buffers [$inst getName]]]
    puts [format "placer: %s %s, mean pin centre %.3f %.3f um, unturned master's pin places %.3f %.3f um" \
        [$inst getName] [$inst getOrient] \
        {*}[lmap value [concat $real $master] {expr {[ord::dbu_to_microns $value] / $count}}]]
}

# The trial's ports leave their nets, so that only the SRAM pins or their stand-ins draw the
# buffers, and global placement then counts the stand-ins as ports.
foreach bterm [$block getBTerms] {
    if {![string match "stand_in/*" [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
global_placement -density 0.3

# buffer places against those with the sram's own pins
set places [open $build/placer_$pins.txt w]
dict for {sram names} $buffers {
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $places "$name $x $y"
        dict set placed $name [list $x $y]
    }
}
close $places
if {$pins ne "sram"} {
    set reference [open $build/placer_sram.txt]
    while {[gets $reference line] >= 0} {
        lassign $line name x y
        dict set own $name [list $x $y]
    }
    close $reference
    dict for {sram names} $buffers {
        set largest 0
        set total 0
        foreach name $names {
            lassign [dict get $placed $name] x y
            lassign [dict get $own $name] own_x own_y
            set distance [expr {abs($x - $own_x) + abs($y - $own_y)}]
            set largest [expr {max($largest, $distance)}]
            incr total $distance
        }
        puts [format "placer: %s pins as stand-ins at the %s places, buffers moved by %.3f um at most and %.3f um on average" \
            $sram [expr {$pins eq "real" ? "real" : "unturned master's"}] [ord::dbu_to_microns $largest] \
            [expr {[ord::dbu_to_microns $total] / [llength $names]}]]
    }
}
