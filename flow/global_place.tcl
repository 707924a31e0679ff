source flow/corners.tcl
set build $::env(FLOW_BUILD)
read_db $build/pdn.odb
read_constraints constraints/flow.sdc
set block [ord::get_db_block]

# parasitics and layers
# Clock wires are estimated on M5, where the tree will run, instead of the platform's average.
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# global placement
if {$::env(GLOBAL_PLACE_SKIP_IO)} {
    global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_io
} else {
    global_placement -timing_driven -density $::env(PLACE_DENSITY)
}

# scan chains
source flow/scan_stitch.tcl

# port buffers
buffer_ports
global_connect

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}

# constraints
# An unconstrained endpoint or an unclocked register stops the stage.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set problems [utl::teeStringEnd]
if {[string trim $problems] ne ""} { error "check_setup found problems" }

estimate_parasitics -placement
report_wns -max -digits 1 > $build/global_place.rpt
report_tns -max -digits 1 >> $build/global_place.rpt
write_db $build/global_place.odb
