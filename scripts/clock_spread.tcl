# Clock arrival at SS on placement parasitics, by unit, for each clock pin of a flop or a
# clock gate: openroad scripts/clock_spread.tcl with SLOW_LIBS, FAST_LIBS, SET_RC and THREADS set
# as the Makefile exports them, on build/flow/cts.odb.
source flow/corners.tcl
read_db build/flow/cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(SET_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set stats [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    regexp {^([^.]+(\.lanes\[[01]\])?)} $name -> unit
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match ICG* $ref] ? "gate" : "flop"}]
    dict lappend stats "$unit $kind" $arrival
}
foreach key [lsort [dict keys $stats]] {
    set values [lsort -real [dict get $stats $key]]
    set n [llength $values]
    set sum 0.0
    foreach v $values { set sum [expr {$sum + $v}] }
    puts [format "%-28s %6d  min %6.1f  mean %6.1f  max %6.1f" $key $n [lindex $values 0] [expr {$sum / $n}] [lindex $values end]]
}
