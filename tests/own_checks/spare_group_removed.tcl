# Destroys every cell of the first spare group and its tie net, and writes the copy that
# bad_inputs.sh holds to the floorplan check's spare lines. A database without spare cells
# gets no copy.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set groups [lsort -unique [lmap inst [$block getInsts] {
    expr {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group] ? $group : [continue]}
}]]
if {![llength $groups]} {
    puts "no spare cells in $::env(CHECK_DB)"
    exit
}

# Spare cells and tie nets are do-not-touch, and odb refuses to destroy them until that is
# cleared.
set group [lindex $groups 0]
set tie_net [$block findNet ${group}_tie_lo]
if {$tie_net ne "NULL"} { $tie_net setDoNotTouch 0 }
set removed 0
foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
if {$tie_net ne "NULL"} { odb::dbNet_destroy $tie_net }
puts "$group: $removed cells removed"
write_db $::env(DAMAGED_DB)
