proc fail {message} {
    puts "FAIL: $message"
    error "spare access: $message"
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file isfile $database]} { fail "no database '$database' in CHECK_DB" }
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]

# spare cells
set spares {}
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
    lappend spares $inst
    dict lappend groups $group $inst
}
if {![llength $spares]} { fail "no spare_gNNN_ cells in $database" }
puts "spare access: [llength $spares] spare cells in [dict size $groups] groups"

# neighbourhood
# The router finds a cell's access points on the cell alone, once for every unique instance
# (master, orientation and track offset), and then picks one point a pin across each run of
# abutting cells in a row. Nothing else in the block takes part, so the session keeps only
# the spares and the runs of cells they abut, which brings pin access from about a quarter
# of an hour on two threads to under a minute. Nothing is written back.
set routed_masters [dict create]
set spare_rows [dict create]
foreach inst $spares {
    dict set spare_rows [[$inst getBBox] yMin] {}
}
set row_cells [dict create]
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $routed_masters $master]} {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        dict set routed_masters $master [expr {$signal && [$master isCore]}]
    }
    set box [$inst getBBox]
    if {[dict get $routed_masters $master] && [dict exists $spare_rows [$box yMin]]} {
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } else {
        lappend others $inst
    }
}
set kept [dict create]
dict for {row cells} $row_cells {
    set run {}
    set previous_end ""
    set spare_run 0
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 inst
        if {$previous_end ne "" && $x0 > $previous_end} {
            if {$spare_run} { foreach member $run { dict set kept $member 1 } }
            set run {}
            set spare_run 0
        }
        lappend run $inst
        set previous_end $x1
        if {[regexp {^spare_g[0-9]+_} [$inst getName]]} { set spare_run 1 }
    }
    if {$spare_run} { foreach member $run { dict set kept $member 1 } }
}
set removed 0
foreach inst $others {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
dict for {row cells} $row_cells {
    foreach cell $cells {
        set inst [lindex $cell 2]
        if {[dict exists $kept $inst]} continue
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "spare access: [dict size $kept] cells kept in runs with the spares, $removed removed from the session"

# open outputs
# The router gives no access point to a pin that no net reaches, so each open spare output
# gets a net of its own here. The spares are marked do-not-touch, which would refuse it.
set opened 0
foreach inst $spares {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
        set net [odb::dbNet_create $block spare_access_[$inst getName]_[[$iterm getMTerm] getName]]
        $iterm connect $net
        incr opened
    }
}
puts "spare access: $opened open spare pins given a net of their own"

# pin access
# The router stops at the first pin that has no access point (DRT-0073). That pin is then
# taken off its net on every spare of the same master and orientation, so that the router
# skips it, and pin access runs again until it completes and every master is covered.
set_thread_count 2
if {[catch {set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)} message]} {
    fail "routing layers: $message"
}
set start [clock seconds]
set stops [dict create]
while 1 {
    utl::teeStringBegin
    set stopped [catch {pin_access -verbose 1} message]
    set router [utl::teeStringEnd]
    if {!$stopped} break
    if {![regexp {DRT-0073\] No access point for (\S+)/([^/\s]+) } $router -> name pin]} {
        fail "pin access stopped: $message"
    }
    set inst [$block findInst $name]
    if {![regexp {^spare_g[0-9]+_} $name] || $inst eq "NULL"} {
        fail "pin access stopped on $name/$pin, which is not a spare"
    }
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {[dict exists $stops [list $master $orient $pin]]} { fail "pin access stopped on $name/$pin again" }
    dict set stops [list $master $orient $pin] $name/$pin
    puts "spare access: router stopped on $name/$pin, $pin of every $master $orient spare is left out and pin access runs again"
    foreach spare $spares {
        if {[[$spare getMaster] getName] eq $master && [$spare getOrient] eq $orient} {
            [$spare findITerm $pin] disconnect
        }
    }
}
puts [format "spare access: pin access %d s" [expr {[clock seconds] - $start}]]
if {![regexp {DRT-0166\] Complete pin access} $router] || ![regexp {#unique +instances += +([0-9]+)} $router -> unique]
        || ![regexp {#stdCellPinNoAp += +([0-9]+)} $router -> no_access]} {
    fail "pin access left no summary"
}
puts "spare access: router found $unique unique instances, $no_access cell pins without an access point"

# access of every spare pin
# A pin counts as accessed when the router chose an access point on it for this cell, from
# which a via or a wire can leave.
set failures 0
set members [dict create]
set classes [dict create]
set pins [dict create]
set accessed [dict create]
foreach inst $spares {
    set key [list [[$inst getMaster] getName] [$inst getOrient]]
    if {![dict exists $members $key]} {
        dict set classes $key {}
        dict set pins $key 0
        dict set accessed $key 0
    }
    dict lappend members $key $inst
    set class [$inst getPinAccessIdx]
    if {$class < 0} {
        puts "FAIL: [$inst getName] was not analysed by the router"
        incr failures
        continue
    }
    dict set classes $key $class 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        dict incr pins $key
        set exits 0
        foreach point [$iterm getPrefAccessPoints] {
            foreach direction {UP NORTH SOUTH EAST WEST} {
                if {[$point hasAccess $direction]} { incr exits }
            }
        }
        set pin [[$iterm getMTerm] getName]
        if {$exits} {
            dict incr accessed $key
        } elseif {[dict exists $stops [list {*}$key $pin]]} {
            puts "FAIL: [$inst getName]/$pin ([join $key { }]) has no access point (DRT-0073 on [dict get $stops [list {*}$key $pin]])"
            incr failures
        } else {
            puts "FAIL: [$inst getName]/$pin ([join $key { }]) has no access point"
            incr failures
        }
    }
}

# table
puts ""
puts [format "%-24s %-6s %6s %8s %6s %9s" master orient cells unique pins accessed]
foreach key [lsort [dict keys $members]] {
    puts [format "%-24s %-6s %6d %8d %6d %9d" {*}$key [llength [dict get $members $key]] \
        [dict size [dict get $classes $key]] [dict get $pins $key] [dict get $accessed $key]]
}
puts ""
if {$failures} { fail "$failures spare pins or cells without router access in $database" }
puts "pass: every signal pin of [llength $spares] spare cells has a router access point in $database"
