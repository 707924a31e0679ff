# hold margins by endpoint class
# The hold margin follows the class of each endpoint's worst hold path at FF, because the
# loss between the placement estimate and the extracted wires differs by class. A margin is
# given to the capture register as a hold uncertainty on its clock pin, added to the clock's
# own, so that one repair_timing serves every class.

# leaf net, nearest clock gate and port of a clock pin
proc clock_place {iterm} {
    set leaf [$iterm getNet]
    if {$leaf eq "NULL"} { return {} }
    set gate ""
    set net $leaf
    while 1 {
        foreach bterm [$net getBTerms] { return [list [$leaf getName] $gate [$bterm getName]] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return {} }
        if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} { set gate [$driver getName] }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
        set net [$input getNet]
    }
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk}} { return $iterm }
    }
    return NULL
}

proc hold_class {path} {
    set end [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$end eq "NULL"} { return port_out }
    set capture [$end getInst]
    if {[[$capture getMaster] getName] eq $::env(SRAM_MASTER)} { return sram }
    set pin [[$end getMTerm] getName]
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$start eq "NULL"} { return port }
    set launch [clock_place [clock_pin_of [$start getInst]]]
    set capture [clock_place [clock_pin_of $capture]]
    if {![llength $launch] || ![llength $capture] || $pin ni {D SE SI}} { return other }
    if {[lindex $launch 2] ne [lindex $capture 2]} { return cross_clock }
    if {[lindex $launch 0] eq [lindex $capture 0]} { return same_leaf }
    if {$pin eq "SI"} { return scan_in }
    if {[lindex $launch 1] eq [lindex $capture 1]} { return same_branch }
    return gated_free
}

# Returns a dict of class to endpoint count, and leaves the clock pins in ::hold_margin_pins. Endpoints whose worst hold slack at FF stays
# above every margin are left alone.
proc set_hold_margins {margins clock_uncertainty} {
    set widest [tcl::mathfunc::max {*}[dict values $margins]]
    set counts [dict create]
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $widest -group_path_count 1000000 -endpoint_path_count 1] {
        set class [hold_class $path]
        if {![dict exists $margins $class]} { error "hold margins: no margin for class $class" }
        set margin [dict get $margins $class]
        if {[get_property $path slack] >= $margin} continue
        dict incr counts $class
        set end [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$end eq "NULL"} continue
        set clock [clock_pin_of [$end getInst]]
        set name "[string map {\\ {}} [[$end getInst] getName]]/[[$clock getMTerm] getName]"
        if {![dict exists $pins $name] || [dict get $pins $name] < $margin} { dict set pins $name $margin }
    }
    dict for {name margin} $pins {
        set_clock_uncertainty -hold [expr {$clock_uncertainty + $margin}] [get_pins $name]
    }
    set ::hold_margin_pins [dict keys $pins]
    return $counts
}
