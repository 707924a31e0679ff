source flow/corners.tcl
source flow/clone.tcl
set build $::env(FLOW_BUILD)
read_db $build/eco.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
source $::env(SET_RC)

# names
# The clock tree stage names each clone's output net like the clone itself, and a Verilog
# netlist cannot hold a net and an instance of one name, so such nets get a suffix.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_q"
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances"

# database, layout and netlist
# The DEF goes out before extraction, which drops the router's patches.
global_connect
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build/final.v
write_abstract_lef -bloat_occupied_layers $build/$::env(DESIGN_TOP).lef

# parasitics
# The kit's extraction rules hold one process corner, so one SPEF serves both timing
# corners. It is read once for each, since a single read annotates only one of them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
# after the parasitics, so that the input budgets' reference register is chosen on timed wires
read_constraints constraints/flow.sdc

# reports
report_clones $build/clones.rpt
set report [open $build/final.rpt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
set counts [dict create cells 0 area 0.0 L 0 R 0 SL 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[$master getType] eq "CORE_SPACER"} {
        dict incr counts fill
        continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
dict with counts {
    puts $report [format "placed cells %d, %.1f um2: LVT %d, RVT %d, SLVT %d (%.1f%%); fill cells %d" \
        $cells $area $L $R $SL [expr {100.0 * $SL / $cells}] $fill]
}
close $report
report_clock_skew -digits 1 >> $build/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/final.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build/final_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -digits 1 >> $build/final_paths.rpt
puts [exec cat $build/final.rpt]
