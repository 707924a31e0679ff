source flow/sram_access.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/pdn.odb
set block [ord::get_db_block]

# route
set_routing_layers -signal $::env(SIGNAL_LAYERS)
puts "trial: [open_sram_pins $::env(SRAM_MASTER)] sram pins given access stubs"
global_route
detailed_route -output_drc $build/route_drc.rpt -verbose 1
puts "trial: [close_sram_pins] access stubs drawn"

# check
drt::check_drc -output_file $build/check_drc.rpt -marker_name trial
puts "trial: [[$block findMarkerCategory trial] getMarkerCount] markers after the stubs"
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] eq "NULL"} { puts "trial: [$net getName] has no wire" }
}

# supply vias on each sram's M4 stripes
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} continue
    foreach net_name {VDD VSS} {
        set stripes [lmap geometry [[$sram findITerm $net_name] getGeometries] {lindex $geometry 1}]
        set counts [lrepeat [llength $stripes] 0]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                set index 0
                foreach stripe $stripes {
                    if {$x >= [$stripe xMin] && $x <= [$stripe xMax] && $y >= [$stripe yMin] && $y <= [$stripe yMax]} {
                        lset counts $index [expr {[lindex $counts $index] + 1}]
                        break
                    }
                    incr index
                }
            }
        }
        puts "trial: [tcl::mathop::+ {*}$counts] $net_name vias on [$sram getName]'s [llength $stripes] M4 stripes, at least [tcl::mathfunc::min {*}$counts] on each"
    }
}
write_db $build/route.odb
