# Prints the [power] sources of a sign-off configuration: one feed point on every M9 strap of
# each supply, in FEED_ROWS rows (two for release 1.x, at a quarter and three quarters of the
# die's height) spread evenly over the height.
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/pdn.odb"}]
set block [ord::get_db_block]
set die [$block getDieArea]
set row_count [expr {[info exists ::env(FEED_ROWS)] ? $::env(FEED_ROWS) : 2}]
set rows {}
for {set row 0} {$row < $row_count} {incr row} {
    lappend rows [expr {[$die yMin] + (2 * $row + 1) * [$die dy] / (2 * $row_count)}]
}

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
