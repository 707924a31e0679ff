# Prints the [power] sources of signoff/ucix.toml: one feed point on every M9 strap of each
# supply, in two rows at a quarter and three quarters of the die's height.
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/pdn.odb"}]
set block [ord::get_db_block]
set die [$block getDieArea]
set rows [list [expr {[$die yMin] + [$die dy] / 4}] [expr {[$die yMin] + 3 * [$die dy] / 4}]]

foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$box getDX]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach y $rows {
                if {$y < [$box yMin] || $y > [$box yMax]} continue
                lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
    }
    if {![llength $points]} { error "no M9 strap of $name" }
    puts "sources.$name = \[[join [lsort -dictionary -unique $points] {, }]\]"
}
