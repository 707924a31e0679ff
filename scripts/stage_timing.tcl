# Worst setup and hold slack of a stage's database in one mode, at both corners. Placement
# uses ideal clocks and placement estimates, the clock tree stage propagated clocks, and
# routed stages extracted parasitics, written to a SPEF and read for each corner.
source flow/corners.tcl
set database $::env(CHECK_DB)
set stage [file rootname [file tail $database]]
set mode $::env(STAGE_TIMING_MODE)
read_db $database
source $::env(SET_RC)
set_wire_rc -clock -layer M5
# parasitics
if {$stage in {route eco final}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(STAGE_TIMING_OUT)].spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# constraints
# The port budgets refer to the register nearest the mean clock arrival, which is chosen when
# the constraints are read, so they are read once the wires are timed.
set ::clock_tree_built [expr {$stage ni {place global_place}}]
read_sdc constraints/$mode.sdc

# slack
set report [open $::env(STAGE_TIMING_OUT) w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s %s %s %s (%s): setup %.1f ps, hold %.1f ps" $::env(STAGE_TIMING_LABEL) $stage $mode $corner \
        $parasitics [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $report
puts [exec cat $::env(STAGE_TIMING_OUT)]
