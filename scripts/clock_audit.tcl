suppress_message STA 1212
foreach name {CHECK_DB CLOCK_CORNER AUDIT_REPORT} {
    if {![info exists ::env($name)]} { error "clock audit: $name is not set" }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} { error "clock audit: CLOCK_CORNER must be slow or fast, not $corner" }
if {![file exists $::env(CHECK_DB)]} { error "clock audit: $::env(CHECK_DB) not found" }
set started [clock seconds]
set_thread_count $::env(THREADS)
read_db $::env(CHECK_DB)
foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }

# parasitics
set spef_name CLOCK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_name)] && $::env($spef_name) ne ""} {
    if {![file exists $::env($spef_name)]} { error "clock audit: $spef_name $::env($spef_name) not found" }
    read_spef $::env($spef_name)
    set parasitics $::env($spef_name)
} else {
    source $::env(SET_RC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# A pin's clock arrival is the rising edge's midway between the early and the late path,
# as the port budgets count it.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} {
        error "clock audit: [get_full_name $pin] has no clock arrival"
    }
    return [expr {($early + $late) / 2.0}]
}
proc db_arrival {iterm} {
    return [arrival [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]]
}

proc stats {values} {
    set values [lsort -real $values]
    set min [lindex $values 0]
    set max [lindex $values end]
    return [list [llength $values] $min [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $max [expr {$max - $min}]]
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# The cells between the clock port and a net, nearest first.
proc chain {net} {
    set name [$net getName]
    if {[info exists ::chain_of($name)]} { return $::chain_of($name) }
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set input [clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "clock audit: [$inst getName] has no clock input" }
        set cells [concat [list $inst] [chain [$input getNet]]]
    }
    set ::chain_of($name) $cells
    return $cells
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "clock audit: [$inst getName] has no output"
}
proc cell_delay {inst} {
    return [expr {[db_arrival [output_of $inst]] - [db_arrival [clock_input $inst]]}]
}

set lines [list "clock audit at $corner, $::env(CHECK_DB), $parasitics, constraints/func.sdc, ps"]
foreach clock {clk ring_clk} {
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} continue
        dict set sinks $pin [expr {$master eq $::env(SRAM_MASTER) ? "sram" : "register"}]
    }
    if {![dict size $sinks]} { error "clock audit: $clock reaches no register" }

    # sinks and their trees
    set delays [dict create register {} sram {} all {}]
    set branches [dict create]
    set leaves [dict create]
    set depths [dict create]
    set levels [dict create]
    set balance_share {}
    set balance_delay {}
    set balance_cells [dict create balancebuf 0 delaybuf 0]
    set counted [dict create]
    foreach {pin kind} $sinks {
        set delay [arrival $pin]
        dict lappend delays $kind $delay
        dict lappend delays all $delay
        set iterm [sta::sta_to_db_pin $pin]
        set cells [chain [$iterm getNet]]
        set gate ungated
        foreach inst $cells {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set gate [string map {\\ {}} [$inst getName]]
                break
            }
        }
        dict lappend branches $gate $delay
        dict lappend leaves [string map {\\ {}} [[$iterm getNet] getName]] [list $iterm $delay]
        dict lappend depths [llength $cells] $delay
        set own 0.0
        set level [llength $cells]
        foreach inst $cells {
            set name [$inst getName]
            set first [expr {![dict exists $counted $name]}]
            if {$first} {
                dict set counted $name [cell_delay $inst]
                dict lappend levels $level [db_arrival [output_of $inst]]
            }
            if {[regexp {^(balancebuf|delaybuf)} $name -> prefix]} {
                if {$first} { dict incr balance_cells $prefix }
                set own [expr {$own + [dict get $counted $name]}]
            }
            incr level -1
        }
        lappend balance_delay $own
        lappend balance_share [expr {100.0 * $own / $delay}]
    }

    # insertion delay
    lappend lines "" "$clock: insertion delay from the clock port"
    lappend lines [format "  %-10s %6s %8s %8s %8s %8s" sinks count min mean max skew]
    foreach kind {register sram all} {
        if {![llength [dict get $delays $kind]]} continue
        lappend lines [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f" $kind {*}[stats [dict get $delays $kind]]]
    }
    if {[llength [dict get $delays sram]]} {
        lappend lines [format "  srams against registers: mean %+.1f" [expr {[mean [dict get $delays sram]] - [mean [dict get $delays register]]}]]
        foreach {pin kind} $sinks {
            if {$kind eq "sram"} { lappend lines [format "    %-50s %8.1f" [get_full_name $pin] [arrival $pin]] }
        }
    }

    # branches
    lappend lines "" "$clock: branches (sinks under one clock gate, or ungated)"
    lappend lines [format "  %-45s %6s %8s %8s %8s" branch sinks min mean max]
    set means {}
    set gated {}
    foreach gate [lsort [dict keys $branches]] {
        lassign [stats [dict get $branches $gate]] count min mean max
        lappend means $mean
        if {$gate ne "ungated"} { lappend gated {*}[dict get $branches $gate] }
        lappend lines [format "  %-45s %6d %8.1f %8.1f %8.1f" $gate $count $min $mean $max]
    }
    lappend lines [format "  spread of branch means %.1f (%.1f to %.1f)" [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    if {[llength $gated] && [dict exists $branches ungated]} {
        lappend lines [format "  gated sinks mean %.1f, ungated sinks mean %.1f, gated minus ungated %+.1f" \
            [mean $gated] [mean [dict get $branches ungated]] [expr {[mean $gated] - [mean [dict get $branches ungated]]}]]
    }

    # leaves
    set spreads {}
    set spans {}
    set worst {0 "" 0 0}
    dict for {net members} $leaves {
        set xs {}
        set ys {}
        set values {}
        foreach member $members {
            lassign $member iterm delay
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
            lappend values $delay
        }
        set span [ord::dbu_to_microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        lappend spreads $spread
        lappend spans $span
        if {$spread > [lindex $worst 0]} { set worst [list $spread $net $span [llength $members]] }
    }
    lappend lines "" "$clock: leaves (nets driving sink clock pins), span is the longer side of the sinks' box"
    lappend lines [format "  %d leaves, %.1f sinks each; arrival spread in a leaf mean %.1f, max %.1f; span mean %.1f um, max %.1f um" \
        [dict size $leaves] [expr {[dict size $sinks] / double([dict size $leaves])}] [mean $spreads] [tcl::mathfunc::max {*}$spreads] \
        [mean $spans] [tcl::mathfunc::max {*}$spans]]
    lassign $worst spread net span count
    if {$net ne ""} { lappend lines [format "  widest spread: %s, %d sinks over %.1f um, %.1f" $net $count $span $spread] }

    # depth
    lappend lines "" "$clock: tree depth (cells from the port to the sink)"
    lappend lines [format "  %-6s %6s %8s" depth sinks mean]
    foreach depth [lsort -integer [dict keys $depths]] {
        lappend lines [format "  %-6d %6d %8.1f" $depth [llength [dict get $depths $depth]] [mean [dict get $depths $depth]]]
    }

    # levels
    lappend lines "" "$clock: insertion delay by tree level (cells counted from the port)"
    lappend lines [format "  %-6s %6s %8s" level cells "mean out"]
    foreach level [lsort -integer [dict keys $levels]] {
        lappend lines [format "  %-6d %6d %8.1f" $level [llength [dict get $levels $level]] [mean [dict get $levels $level]]]
    }

    # balancing
    lappend lines "" "$clock: branch balancing"
    lappend lines [format "  %d balancebuf and %d delaybuf cells in the tree; per sink they add %.1f of delay on average, max %.1f, %.1f%% of its insertion delay" \
        [dict get $balance_cells balancebuf] [dict get $balance_cells delaybuf] [mean $balance_delay] [tcl::mathfunc::max {*}$balance_delay] [mean $balance_share]]
}
lappend lines "" [format "run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

set report [open $::env(AUDIT_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
