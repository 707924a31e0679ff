source flow/corners.tcl
source flow/sram_access.tcl
set build $::env(FLOW_BUILD)
read_db $build/global_place.odb
read_constraints constraints/flow.sdc
set block [ord::get_db_block]

# parasitics and layers
# Clock wires are estimated on M5, where the tree will run, instead of the platform's average.
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# sram read data buffers
# An SRAM output net ends in an access stub once routed and is held from then on, so each
# read data pin drives only a buffer placed in its pin channel, and repair works behind it.
set read_master [[ord::get_db] findMaster $::env(SRAM_READ_BUFFER)]
set read_buffers 0
set held {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} continue
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        incr read_buffers
        set buffer [odb::dbInst_create $block $read_master sram_read_$read_buffers]
        set data [odb::dbNet_create $block sram_read_data_$read_buffers]
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            $load disconnect
            $load connect $data
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $data
        $buffer setLocation {*}[sram_pin_outside $iterm]
        $buffer setPlacementStatus PLACED
        lappend held $buffer $net
    }
}
global_connect
foreach object $held {
    $object setDoNotTouch 1
}
puts "place: $read_buffers sram read data buffers"

# tie cells
# Synthesis gives each constant one tie cell, whose net then spans the die (run 6: a TIELOx1
# drove 19 pins over 451 um, 973.9 ps of slew). Each load gets a tie cell of its own beside it.
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# repair
# A slew margin keeps the extracted wires of the routed block within the limit.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
global_connect

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}

# reports
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build/place_paths.rpt

# worst endpoints with their logic depth, by unit
set worst [open $build/place_worst.rpt w]
puts $worst "slack(ps) levels buffers startpoint -> endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -slack_max 20] {
    set levels 0
    set buffers 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(SDFH|DFF|DLL|fakeram)} $cell]} continue
        incr levels
        if {[string match BUF* $cell]} { incr buffers }
    }
    puts $worst [format "%8.1f %5d %5d %s -> %s" [get_property $path_end slack] $levels $buffers \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $worst
report_wns -max -digits 1 > $build/place.rpt
report_tns -max -digits 1 >> $build/place.rpt
utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
set counts [dict create cells 0 L 0 R 0 SL 0 flops 0 buffers 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { dict incr counts $vt }
    if {[string match SDFH* $master] || [string match DFF* $master]} { dict incr counts flops }
    if {[string match BUF* $master] || [string match INV* $master]} { dict incr counts buffers }
}
set report [open $build/place.rpt a]
puts -nonewline $report $area
dict with counts {
    puts $report [format "placed cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%), flops %d, buffers and inverters %d" $cells $L $R $SL [expr {100.0 * $SL / $cells}] $flops $buffers]
}
close $report
puts [exec cat $build/place.rpt]
write_db $build/place.odb
