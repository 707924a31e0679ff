source flow/corners.tcl
set build $::env(FLOW_BUILD)
read_db $build/synth.odb
read_constraints constraints/flow.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# areas
set srams {}
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != 6} { error "expected six $::env(SRAM_MASTER), found [llength $srams]" }

# outline
# The outline is fixed at DIE_WIDTH x DIE_HEIGHT, and the utilization that results is reported.
set margin 2.16
set row_height 0.27
set tap_master [[ord::get_db] findMaster $::env(TAP_MASTER)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]

# sram placement
# Place an SRAM on its side with its pins on the given edge and its read data toward the
# centre, and shift it along x until every pin lies on an M5 track.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
proc place_sram {inst x y pin_edge} {
    global centre_x m5_origin m5_step
    set read_pin [$inst findITerm {rd_out[0]}]
    set found 0
    foreach orient {R90 R270 MXR90 MYR90} {
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        set box [$inst getBBox]
        set pin [$read_pin getBBox]
        set edge [expr {[$pin yMin] == [$box yMin] ? "bottom" : [$pin yMax] == [$box yMax] ? "top" : "side"}]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set toward [expr {($pin_x - $box_x) * ([ord::microns_to_dbu $centre_x] - $box_x) > 0}]
        if {$edge eq $pin_edge && $toward} {
            set found 1
            break
        }
    }
    if {!$found} { error "no orientation puts the pins of [$inst getName] on its $pin_edge edge" }
    set offset [expr {($pin_x - $m5_origin) % $m5_step}]
    set shift [expr {$box_x < [ord::microns_to_dbu $centre_x] ? ($m5_step - $offset) % $m5_step : -$offset}]
    $inst setLocation [expr {[ord::microns_to_dbu $x] + $shift}] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# sram stacks
# The SRAMs in name order are buffers B0, B1 and B2, bank 0 then bank 1 of each. Bank 0
# goes to the west stack and bank 1 to the east, so each buffer's traffic is split.
# From the top: a channel, B0 with pins down, the shared pin channel, B1 with pins up,
# B2 back to back with it and pins down, and the bottom pin channel. The shared channel
# serves two pin edges and gets the largest share of the free height.
set srams [lmap name [lsort -dictionary [lmap inst $srams {$inst getName}]] {$block findInst $name}]
set master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$master getHeight]]
set sram_height [ord::dbu_to_microns [$master getWidth]]
set halo $::env(SRAM_HALO)
set free [expr {$core_y1 - $core_y0 - 3 * $sram_height - $halo}]
set bottom_channel [expr {round(0.34 * $free / $row_height) * $row_height}]
set shared_channel [expr {round(0.42 * $free / $row_height) * $row_height}]
set y2 [expr {$core_y0 + $bottom_channel}]
set y1 [expr {$y2 + $sram_height + $halo}]
set y0 [expr {$y1 + $sram_height + $shared_channel}]
set stacks [list $core_x0 [expr {$core_x1 - $sram_width}]]
foreach {buffer y pin_edge} [list 0 $y0 bottom 1 $y1 top 2 $y2 bottom] {
    foreach bank {0 1} {
        place_sram [lindex $srams [expr {2 * $buffer + $bank}]] [lindex $stacks $bank] $y $pin_edge
    }
}

# taps and keep-outs
# Rows are cut SRAM_HALO around each SRAM, which keeps cells off its pin edge and its grid.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_MASTER) -endcap_master $::env(TAP_MASTER) \
    -halo_width_x $halo -halo_width_y $halo

# pins
# Streams enter over the centre, north in and south out. Clocks, resets, the ring input and
# the test inputs sit on the west edge and the ring and scan outputs on the east edge, all
# in the shared pin channel, where their wires pass between the SRAMs.
set centre_x0 [expr {$core_x0 + $sram_width + 2 * $halo}]
set centre_x1 [expr {$core_x1 - $sram_width - 2 * $halo}]
set channel_y0 [expr {$y1 + $sram_height + $halo}]
set channel_y1 [expr {$y0 - $halo}]
set_io_pin_constraint -region top:$centre_x0-$centre_x1 -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region bottom:$centre_x0-$centre_x1 -pin_names [get_ports m_axis_*]
set_io_pin_constraint -region left:$channel_y0-$channel_y1 \
    -pin_names [get_ports {clk rst_n ring_clk ring_rst_n ring_in_* scan_in* scan_en test_mode}]
set_io_pin_constraint -region right:$channel_y0-$channel_y1 -pin_names [get_ports {ring_out_* scan_out*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# reports
set placed_area [expr {$cell_area + $sram_area}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + $tap_area}]
    }
}
set utilization [expr {$placed_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set report [open $build/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "cells %.1f um2, srams %.1f um2, utilization %.1f%%" $cell_area $sram_area [expr {100 * $utilization}]]
puts $report [format "channels bottom %.2f, shared %.2f, top %.2f um" $bottom_channel $shared_channel [expr {$core_y1 - $y0 - $sram_height}]]
foreach inst $srams {
    set box [$inst getBBox]
    puts $report [format "%-40s %-6s %9.3f %8.3f" [$inst getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report
puts [exec cat $build/floorplan.rpt]
write_db $build/floorplan.odb
