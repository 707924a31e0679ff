# Applies the flavour swaps that flow/eco_vt.tcl listed to the routed database written before
# extraction, and checks that each swap keeps the cell's size.
set build $::env(FLOW_BUILD)
read_db $build/eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set file $build/eco_swaps.txt
set swaps 0
if {[file exists $file]} {
    set in [open $file]
    while {[gets $in line] >= 0} {
        # names keep their backslashes, so the line is split as text, not read as a list
        if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} { error "eco: unparsed line in $file: $line" }
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} { error "eco: $name or $master_name not found" }
        set old [$inst getMaster]
        if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
            error "eco: $name: $master_name is not the size of [$old getName]"
        }
        if {![$inst swapMaster $master]} { error "eco: swapMaster failed on $name" }
        incr swaps
    }
    close $in
}
puts "eco: $swaps flavour swaps applied"
write_db $build/eco.odb
