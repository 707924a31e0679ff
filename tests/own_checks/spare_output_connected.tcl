# Takes the first spare group's NOR2 input A off the tie net and drives it from the group's
# NAND2 output, as a metal change that puts two spares to use would, and writes the copy
# that bad_inputs.sh holds to the floorplan check's spare lines. A database without spare
# cells gets no copy.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set groups [lsort -unique [lmap inst [$block getInsts] {
    expr {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group] ? $group : [continue]}
}]]
if {![llength $groups]} {
    puts "no spare cells in $::env(CHECK_DB)"
    exit
}

set group [lindex $groups 0]
set driver [$block findInst ${group}_nand2_0]
set load [$block findInst ${group}_nor2_0]
if {$driver eq "NULL" || $load eq "NULL"} { error "$group has no nand2_0 or nor2_0" }
set tie_net [[$load findITerm A] getNet]

# Both cells and the tie net are do-not-touch, so they are released for the change and
# marked again after it.
foreach object [list $driver $load $tie_net] { $object setDoNotTouch 0 }
set net [odb::dbNet_create $block ${group}_used]
[$load findITerm A] disconnect
[$load findITerm A] connect $net
[$driver findITerm Y] connect $net
foreach object [list $driver $load $tie_net $net] { $object setDoNotTouch 1 }
puts "$group: [$driver getName]/Y drives [$load getName]/A on [$net getName]"
write_db $::env(DAMAGED_DB)
