set build $::env(FLOW_BUILD)
set orientation [expr {[info exists ::env(TRIAL_ORIENTATION)] ? $::env(TRIAL_ORIENTATION) : "R90"}]
file mkdir $build

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(SRAM_LEF)

# srams and their port prefixes
if {$orientation eq "upright"} {
    set srams {u_sram_west west_ u_sram_east east_}
} else {
    set srams {u_sram {}}
}

# a buffer on every signal pin of each sram
set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set width {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    regexp {^([a-z_]+)(?:\[([0-9]+)\])?$} [$mterm getName] -> bus bit
    if {![dict exists $width $bus]} { dict set width $bus 0 }
    if {$bit ne "" && $bit > [dict get $width $bus]} { dict set width $bus $bit }
    dict set direction $bus [string tolower [$mterm getIoType]]
}
set ports {}
dict for {sram prefix} $srams {
    foreach bus [dict keys $width] { lappend ports $prefix$bus }
}
set netlist [open $build/sram_trial.v w]
puts $netlist "module sram_trial ([join $ports ", "]);"
dict for {sram prefix} $srams {
    set connections {}
    dict for {bus msb} $width {
        set port $prefix$bus
        puts $netlist "  [dict get $direction $bus] \[$msb:0\] $port;"
        puts $netlist "  wire \[$msb:0\] ${port}_pin;"
        for {set bit 0} {$bit <= $msb} {incr bit} {
            if {[dict get $direction $bus] eq "input"} {
                puts $netlist "  BUFx2_ASAP7_75t_L u_buffer_${port}_$bit (.A($port\[$bit\]), .Y(${port}_pin\[$bit\]));"
            } else {
                puts $netlist "  BUFx2_ASAP7_75t_L u_buffer_${port}_$bit (.A(${port}_pin\[$bit\]), .Y($port\[$bit\]));"
            }
        }
        lappend connections ".$bus\(${port}_pin)"
    }
    puts $netlist "  $::env(SRAM_MASTER) $sram ([join $connections ", "]);"
}
puts $netlist "endmodule"
close $netlist
read_verilog $build/sram_trial.v
link_design sram_trial
set block [ord::get_db_block]

# floorplan
if {$orientation eq "upright"} {
    initialize_floorplan -die_area {0 0 60.102 175.5} -core_area {2.16 2.16 57.942 173.34} -site $::env(SITE)
} else {
    initialize_floorplan -die_area {0 0 200.016 64.8} -core_area {2.16 2.16 197.856 62.64} -site $::env(SITE)
}
source $::env(MAKE_TRACKS)

# R90 puts the pin edge at the bottom and R270 at the top. Either x puts every pin on an M5 track.
if {$orientation eq "R90"} {
    set places [list u_sram [list R90 16.832 41.04]]
    set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
} elseif {$orientation eq "R270"} {
    set places [list u_sram [list R270 16.80 2.16]]
    set_io_pin_constraint -region top:* -pin_names [get_ports *]
} elseif {$orientation eq "upright"} {
    # The west SRAM sits at the core's west edge with its pins facing east (MY), the east one
    # at the east edge on a site with its pins facing west (R0), so the pin channel between
    # their halos holds 10.77 um of rows. Both stand eight rows up, the lowest row on which
    # the halo below lies in the core and every pin centre is on an M4 track.
    set core [$block getCoreArea]
    set core_x0 [ord::dbu_to_microns [$core xMin]]
    set core_x1 [ord::dbu_to_microns [$core xMax]]
    set core_y0 [ord::dbu_to_microns [$core yMin]]
    set sram_width [ord::dbu_to_microns [$master getWidth]]
    set y [expr {$core_y0 + 8 * 0.27}]
    set east_x [expr {$core_x0 + floor(($core_x1 - $sram_width - $core_x0) / 0.054) * 0.054}]
    set places [list u_sram_west [list MY $core_x0 $y] u_sram_east [list R0 $east_x $y]]
    set channel [format "%.3f-%.3f" [expr {$core_x0 + $sram_width}] $east_x]
    set_io_pin_constraint -region top:$channel -pin_names [get_ports {*_wd_in* *_addr_in* *_we_in *_ce_in *_clk}]
    set_io_pin_constraint -region bottom:$channel -pin_names [get_ports *_rd_out*]
} else {
    error "TRIAL_ORIENTATION $orientation is none of R90, R270 and upright"
}
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
dict for {name place} $places {
    lassign $place orient x y
    set sram [$block findInst $name]
    $sram setOrient $orient
    $sram setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $sram setPlacementStatus FIRM
    if {$orientation ne "upright"} continue
    foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step != 0} {
            error "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
        }
    }
}
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_MASTER) -endcap_master $::env(TAP_MASTER) \
    -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
place_pins -hor_layers M4 -ver_layers M5

# buffers
global_placement -density 0.3 -skip_io
detailed_placement
check_placement -verbose
write_db $build/floorplan.odb
