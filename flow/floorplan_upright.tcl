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
set margin 2.16
set row_height 0.27
set site_width 0.054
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
set rows [expr {round(($core_y1 - $core_y0) / $row_height)}]
if {abs($rows * $row_height - ($core_y1 - $core_y0)) > 0.0005} { error "core height is not a whole number of rows" }

# sram columns
# Every SRAM stands upright with its pin edge toward the centre, bank 0 of each buffer in
# the west columns (MY) and bank 1 in the east columns (R0), buffer 0 innermost. Each
# column's pin channel holds SRAM_CHANNEL um of rows between the halos. The columns sit
# on a row and are raised in steps of eight rows, which keeps every pin on an M4 track,
# until the halo below them lies inside the core. Each column is moved toward the centre
# onto the site grid.
set srams [lmap name [lsort -dictionary [lmap inst $srams {$inst getName}]] {$block findInst $name}]
set master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set halo $::env(SRAM_HALO)
set pitch [expr {$sram_width + 2 * $halo + $::env(SRAM_CHANNEL)}]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set y $core_y0
while {$y - $core_y0 < $halo - 0.0005} { set y [expr {$y + 8 * $row_height}] }
if {$y + $sram_height > $core_y1 + 0.0005} { error "no row keeps the SRAMs inside the core" }
foreach {buffer column} {0 2 1 1 2 0} {
    foreach bank {0 1} orient {MY R0} {
        set inst [lindex $srams [expr {2 * $buffer + $bank}]]
        set offset [expr {$column * $pitch}]
        set x [expr {$bank == 0 ? $core_x0 + $offset : $core_x1 - $sram_width - $offset}]
        set sites [expr {$bank == 0 ? ceil(($x - $core_x0) / $site_width - 1e-6) : floor(($x - $core_x0) / $site_width + 1e-6)}]
        set x [expr {$core_x0 + $sites * $site_width}]
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        set pin [[$inst findITerm {rd_out[0]}] getBBox]
        set box [$inst getBBox]
        set toward_centre [expr {$bank == 0 ? [$pin xMax] == [$box xMax] : [$pin xMin] == [$box xMin]}]
        if {!$toward_centre} { error "[$inst getName] has its pins away from the centre in $orient" }
        if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step != 0} { error "[$inst getName] pins miss the M4 tracks" }
    }
}

# centre
# The logic between the innermost columns' halos, where the streams enter and leave.
set centre_x0 [expr {$core_x0 + 2 * $pitch + $sram_width + $halo}]
set centre_x1 [expr {$core_x1 - 2 * $pitch - $sram_width - $halo}]
set centre_x [expr {($centre_x0 + $centre_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

# taps and keep-outs
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_MASTER) -endcap_master $::env(TAP_MASTER) \
    -halo_width_x $halo -halo_width_y $halo

# pins
# The streams enter north and leave south over the centre. The side pins lie on M6 at mid
# height, because the SRAM columns block M1 to M4 along the west and east edges, and their
# wires cross the columns on M5 to M7.
proc span {centre width} {
    return [format "%.3f-%.3f" [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]]
}
set stream_span [expr {0.6 * ($centre_x1 - $centre_x0)}]
set_io_pin_constraint -region top:[span $centre_x $stream_span] -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region bottom:[span $centre_x $stream_span] -pin_names [get_ports m_axis_*]
set_io_pin_constraint -region left:[span $centre_y 40] \
    -pin_names [get_ports {clk rst_n ring_clk ring_rst_n ring_in_* scan_in* scan_en test_mode}]
set_io_pin_constraint -region right:[span $centre_y 40] -pin_names [get_ports {ring_out_* scan_out*}]
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# reports
set tap_master [[ord::get_db] findMaster $::env(TAP_MASTER)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set placed_area [expr {$cell_area + $sram_area}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + $tap_area}]
    }
}
set utilization [expr {$placed_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set report [open $build/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows]
puts $report [format "cells %.1f um2, srams %.1f um2, utilization %.1f%%" $cell_area $sram_area [expr {100 * $utilization}]]
puts $report [format "centre %.3f to %.3f um, pin channels %.2f um of rows" $centre_x0 $centre_x1 $::env(SRAM_CHANNEL)]
foreach inst $srams {
    set box [$inst getBBox]
    puts $report [format "%-40s %-6s %9.3f %8.3f" [$inst getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report
puts [exec cat $build/floorplan.rpt]
write_db $build/floorplan.odb
