set sram_access_cut 0.040
set sram_access_tail 0.200

# stub via, a V4 with both enclosures along the stub
proc sram_access_via {} {
    set block [ord::get_db_block]
    set via [$block findVia sram_access_v4]
    if {$via ne "NULL"} { return $via }
    set tech [ord::get_db_tech]
    set via [odb::dbVia_create $block sram_access_v4]
    odb::dbBox_create $via [$tech findLayer M4] -12 -23 12 23
    odb::dbBox_create $via [$tech findLayer V4] -12 -12 12 12
    odb::dbBox_create $via [$tech findLayer M5] -12 -23 12 23
    return $via
}

# pin centre x, pin edge, outward sign, and the y of the pin centre, the cut and the tail end
proc sram_access_path {iterm} {
    set box [$iterm getBBox]
    set inst [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
    if {[$box yMin] == [$inst yMin]} {
        set edge [$box yMin]
        set side -1
    } elseif {[$box yMax] == [$inst yMax]} {
        set edge [$box yMax]
        set side 1
    } else {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a horizontal edge"
    }
    set pin_centre [expr {$edge - $side * $half_width}]
    set cut [expr {$edge + $side * [ord::microns_to_dbu $::sram_access_cut]}]
    set end [expr {$edge + $side * ([ord::microns_to_dbu $::sram_access_tail] - $half_width)}]
    return [list $x $edge $side $pin_centre $cut $end]
}

# temporary terminals
# An upright fakeram7 has its pins on a vertical edge, where the router enters them along M4
# unaided. A turned fakeram7 has its M4 pins on a horizontal edge under its M4 obstruction, and the
# detailed router tries only vias that stay inside the macro, so it finds no access point.
# Each pin's net is therefore routed to a temporary terminal just outside the pin, which
# close_sram_pins replaces by a stub: M4 straight out of the pin at pin width, a V4 with its
# M4 enclosure along the stub, and M5 to where the route ended.
proc open_sram_pins {master} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m4 [$tech findLayer M4]
    set m5 [$tech findLayer M5]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[$inst getOrient] in {R0 MY MX R180}} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [sram_access_path $iterm] x edge side pin_centre cut end
            set enclosure [expr {$side * 23}]
            set m4_y [lsort -integer [list $edge [expr {$cut + $enclosure}]]]
            set m5_y [lsort -integer [list [expr {$cut - $enclosure}] [expr {$end + $side * 12}]]]
            $iterm disconnect
            set bterm [odb::dbBTerm_create $net "sram_access/[$inst getName]/[[$iterm getMTerm] getName]"]
            $bterm setSigType SIGNAL
            $bterm setIoType INOUT
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m4 [expr {$x - 12}] [lindex $m4_y 0] [expr {$x + 12}] [lindex $m4_y 1]
            odb::dbBox_create $bpin $m5 [expr {$x - 12}] [lindex $m5_y 0] [expr {$x + 12}] [lindex $m5_y 1]
            $bpin setPlacementStatus FIRM
            incr count
        }
    }
    return $count
}

# stubs in place of the terminals
# On a routed block the stubs are already drawn, so an ECO reopens the terminals around
# its detailed routing and closes them with draw set to 0.
proc close_sram_pins {{draw 1}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m4 [$tech findLayer M4]
    set via [sram_access_via]
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match "sram_access/*" [$bterm getName]]} continue
        lassign [split [$bterm getName] /] - inst_name pin_name
        set net [$bterm getNet]
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        odb::dbBTerm_destroy $bterm
        $iterm connect $net
        incr count
        if {!$draw} continue
        lassign [sram_access_path $iterm] x edge side pin_centre cut end
        set wire [$net getWire]
        if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
        set encoder [odb::dbWireEncoder]
        $encoder append $wire
        $encoder newPath $m4 ROUTED
        $encoder addPoint $x $pin_centre
        $encoder addPoint $x $cut
        $encoder addVia $via
        $encoder addPoint $x $end
        $encoder end
    }
    return $count
}

# a place just outside the pin's edge of the SRAM, clear of the row halo
proc sram_pin_outside {iterm} {
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set gap [ord::microns_to_dbu [expr {$::env(SRAM_HALO) + 0.27}]]
    lassign [$iterm getAvgXY] found x y
    if {[$pin xMin] == [$box xMin]} { return [list [expr {[$box xMin] - $gap}] $y] }
    if {[$pin xMax] == [$box xMax]} { return [list [expr {[$box xMax] + $gap}] $y] }
    return [list $x [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $gap : [$box yMax] + $gap}]]
}
