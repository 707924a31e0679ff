# Helpers of a metal-only change, sourced by flow/eco_func.tcl ahead of the change's own
# scripts (doc/specification.rst, Metal-only changes). A spare cell is used by connecting
# its pins: an input leaves its group's tie net, an output drives a net of the logic, and the
# cell keeps its place, master and orientation. The tie cell stays for the pins that remain
# tied. The cells used are listed in metal_spares.txt of the build, for the routing step,
# which routes again the wires that cover their pins, and for the floorplan check.
set ::metal_spares {}
proc metal_list_spares {} {
    set out [open $::env(FLOW_BUILD)/metal_spares.txt w]
    foreach inst $::metal_spares {
        puts $out [$inst getName]
    }
    close $out
}
metal_list_spares

# spare_connect CELL PIN NET: connects a pin of a spare cell to NET. An input pin must be on
# its group's tie net, and an output pin open. The dont-touch marks that kept the repair
# steps off the cell and its tie net are cleared, since the routing step changes the tie
# net's wires and a metal-only change runs no repair.
proc spare_connect {name pin net} {
    set block [ord::get_db_block]
    if {![regexp {^(spare_g[0-9]+)_} $name -> group]} { error "metal: $name is not a spare cell" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal: no cell $name" }
    if {[string match TIELO* [[$inst getMaster] getName]]} { error "metal: $name is a tie cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: $name has no pin $pin" }
    set old [$iterm getNet]
    if {[$iterm isInputSignal]} {
        if {$old eq "NULL" || [$old getName] ne "${group}_tie_lo"} { error "metal: $name/$pin is not on ${group}_tie_lo" }
    } elseif {$old ne "NULL"} {
        error "metal: $name/$pin drives [$old getName] already"
    }
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    if {$inst ni $::metal_spares} {
        lappend ::metal_spares $inst
        metal_list_spares
    }
}
