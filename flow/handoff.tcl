set build $::env(FINAL_BUILD)
set handoff $::env(HANDOFF)
set top $::env(DESIGN_TOP)
read_db $build/final.odb
set block [ord::get_db_block]

# netlists
# The logical netlist leaves out the cells without signal pins (fill and taps), like
# final.v. The physical one keeps every instance and its supply pins, for LVS and power.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $handoff/$top.v
write_verilog -include_pwr_gnd $handoff/${top}_physical.v

# abstract
# The tool's abstract blocks every occupied layer over the whole block, M8 and M9 too,
# where that covers the supply pins. Its obstructions are replaced: M1 to M7 over the
# whole block, and on M8 only the block's own supply straps, which the chip's mesh meets.
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef.tool
set file [open $handoff/$top.lef.tool]
set abstract [read $file]
close $file
file delete $handoff/$top.lef.tool
if {![regexp -indices {\n  OBS\n.*?\n  END\n(?=END )} $abstract obstructions]} {
    error "handoff: no obstruction block in the written abstract"
}

set die [$block getDieArea]
set whole [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set lines [list "" "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend lines "    LAYER $layer ;" $whole
}
lappend lines "    LAYER M8 ;"
set straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$box xMin]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
            incr straps
        }
    }
}
if {!$straps} { error "handoff: no supply strap on M8" }
lappend lines "  END" ""
set abstract [string replace $abstract {*}$obstructions [join $lines "\n"]]

set file [open $handoff/$top.lef w]
puts -nonewline $file $abstract
close $file
puts "handoff: [llength [$block getBTerms]] pins, $straps supply straps on M8 in the abstract"
