suppress_message ORD 2011
read_db $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# one row for each bus, edge and layer
set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
        set bit ""
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "pin map: $name has [llength $bpins] pins" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
    } else {
        error "pin map: $name lies inside the die"
    }
    set key [list $edge $bus [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
    dict lappend groups $key [list $bit [ord::dbu_to_microns $along]]
}

proc bits {bus members} {
    if {[lindex $members 0 0] eq ""} { return "``$bus``" }
    set numbers [lsort -integer [lmap member $members {lindex $member 0}]]
    if {[llength $numbers] == 1} { return "``$bus\[[lindex $numbers 0]\]``" }
    return "``$bus\[[lindex $numbers end]:[lindex $numbers 0]\]``"
}

set order {north 0 south 1 west 2 east 3}
set rows {}
dict for {key members} $groups {
    lassign $key edge bus layer direction
    set places [lsort -real [lmap member $members {lindex $member 1}]]
    set first [lindex $places 0]
    lappend rows [list [dict get $order $edge] $first [bits $bus $members] $direction $edge $layer \
        [format %.3f $first] [format %.3f [lindex $places end]]]
}

puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - pins"
foreach heading {direction edge layer "first (um)" "last (um)"} { puts "     - $heading" }
foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
    puts "   * - [lindex $row 2]"
    foreach field [lrange $row 3 end] { puts "     - $field" }
}
