suppress_message STA 1212
suppress_message STA 1111
foreach name {CHECK_DB HOLD_SPEF AUDIT_REPORT} {
    if {![info exists ::env($name)]} { error "hold audit: $name is not set" }
}
foreach name {CHECK_DB HOLD_SPEF} {
    if {![file exists $::env($name)]} { error "hold audit: $name $::env($name) not found" }
}
set started [clock seconds]
source flow/corners.tcl
source flow/clock_balance.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
source $::env(SET_RC)
set_wire_rc -clock -layer M5

# The flow's constraints leave scan_en and test_mode free, so the shift paths into SI and
# the functional paths into D are both held in one pass.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/flow.sdc

# hold cells
set hold_cells [dict create]
set hold_masters [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    dict set hold_cells [$inst getName] {}
    dict incr hold_masters [[$inst getMaster] getName]
}
if {![dict size $hold_cells]} { error "hold audit: $::env(CHECK_DB) has no hold cell" }

# The worst hold path of every endpoint at FF. A path end is only valid until the next
# search, so each list is read before another is asked for.
proc worst_hold_paths {} {
    return [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1]
}

# placement estimate
set estimate [dict create]
foreach path [worst_hold_paths] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $estimate $endpoint] || $slack < [dict get $estimate $endpoint]} { dict set estimate $endpoint $slack }
}
if {![dict size $estimate]} { error "hold audit: no hold path found on the placement estimate" }
set estimate_time [expr {[clock seconds] - $started}]

# clock gate above a clock net, empty for an ungated sink
proc clock_gate {iterm} {
    set net [$iterm getNet]
    set name [$net getName]
    if {[info exists ::gate_of($name)]} { return $::gate_of($name) }
    set gate ""
    set current [balance_driver $iterm]
    while {$current ne "NULL"} {
        if {[string match ICG* [[$current getMaster] getName]]} {
            set gate [$current getName]
            break
        }
        set input [balance_clock_input $current]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set current [balance_driver $input]
    }
    set ::gate_of($name) $gate
    return $gate
}

# endpoint class of one path end
proc path_class {path launch} {
    set endpoint [get_property $path endpoint]
    set start [get_property $path startpoint]
    set pin_name [get_property $endpoint lib_pin_name]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    if {[get_property $endpoint is_port]} { return other/output_port }
    set master [get_property [get_cells -of_objects $endpoint] ref_name]
    if {$master eq $::env(SRAM_MASTER)} { return sram }
    if {[string match ICG* $master]} { return other/gate_enable }
    if {$start_clock ne $end_clock} { return cross_clock }
    if {[get_property $start is_port]} { return port }
    if {[$path check_role] ne "hold"} { return other/[$path check_role]_$pin_name }
    if {$pin_name ni {D SI} || $launch eq ""} { return other/${master}_$pin_name }
    set launch_iterm [sta::sta_to_db_pin $launch]
    set capture_iterm [sta::sta_to_db_pin [get_property $path endpoint_clock_pin]]
    if {[[$launch_iterm getNet] getName] eq [[$capture_iterm getNet] getName]} { return same_leaf }
    if {$pin_name eq "SI"} { return scan_in }
    if {[clock_gate $launch_iterm] eq [clock_gate $capture_iterm]} { return same_branch }
    return gated_free
}

# Skew is capture minus launch clock arrival, less the reconvergence credit that the check
# takes. OpenSTA gives neither the launch arrival nor the credit of a path end, so the launch
# arrival is read at the launching clock pin (the reference register's, for an input port)
# and the credit is solved from clk_skew (launch - capture - credit - uncertainty) and the
# required time (capture + uncertainty - credit + library hold time). A pin's arrival is
# only read once the path ends are done with, because the query frees them.
foreach key [array names ::clock_arrival::chosen] {
    set reference([lindex [split $key ,] 0]) $::clock_arrival::chosen($key)
}
proc path_clock_figures {path launch} {
    set clock [get_name [get_property $path startpoint_clock]]
    if {$launch eq "" && [info exists ::reference($clock)]} { set launch $::reference($clock) }
    return [list $launch [expr {$launch eq "" || [get_property [get_property $path startpoint] is_port]}] \
        [expr {1e12 * [$path target_clk_delay]}] [expr {1e12 * ([$path clk_skew] + [$path data_required_time] - [$path margin])}]]
}
proc path_skew {figures} {
    lassign $figures launch port capture sum
    if {$launch eq ""} { return "" }
    set arrival [get_property $launch arrival_min_rise]
    set credit [expr {$port ? 0.0 : ($arrival - $sum) / 2}]
    return [expr {$capture - $arrival - $credit}]
}

# extracted
read_spef -corner fast $::env(HOLD_SPEF)
set endpoints [dict create]
foreach path [worst_hold_paths] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $endpoints $endpoint] && $slack >= [dict get $endpoints $endpoint slack]} continue
    set start [get_property $path startpoint]
    set pins [[$path path] pins]
    set start_index [lsearch -exact $pins $start]
    set launch [expr {[get_property $start is_port] ? "" : [lindex $pins [expr {$start_index + 1}]]}]
    set class [path_class $path $launch]
    set cells {}
    foreach pin [lrange $pins 0 $start_index] {
        set cell [file dirname [get_full_name $pin]]
        if {[string match hold* $cell] && $cell ni $cells} { lappend cells $cell }
    }
    dict set endpoints $endpoint [dict create slack $slack class $class skew [path_clock_figures $path $launch] \
        start [get_full_name $start] cells $cells]
}
if {![dict size $endpoints]} { error "hold audit: no hold path found with $::env(HOLD_SPEF)" }
dict for {endpoint record} $endpoints {
    dict set endpoints $endpoint skew [path_skew [dict get $record skew]]
}

# hold cells on the worst path of an endpoint
dict for {endpoint record} $endpoints {
    foreach cell [dict get $record cells] {
        set served [dict get $hold_cells $cell]
        if {$served eq "" || [dict get $record slack] < [lindex $served 1]} {
            dict set hold_cells $cell [list [dict get $record class] [dict get $record slack]]
        }
    }
}

# hold cells on no endpoint's worst path, traced one by one
set traced 0
dict for {cell served} $hold_cells {
    if {$served ne ""} continue
    set output [get_pins -quiet $cell/Y]
    if {![llength $output]} { error "hold audit: $cell has no output Y" }
    set worst ""
    foreach path [find_timing_paths -path_delay min -scenes fast -through $output -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst ne "" && $slack >= [lindex $worst 1]} continue
        set start [get_property $path startpoint]
        set pins [[$path path] pins]
        set launch [expr {[get_property $start is_port] ? "" : [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]}]
        set worst [list [path_class $path $launch] $slack]
    }
    if {$worst eq ""} { error "hold audit: no hold path through $cell/Y" }
    dict set hold_cells $cell $worst
    incr traced
}

# figures by class
proc mean {values} { expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0} }
proc percentile {values share} {
    set values [lsort -real $values]
    return [lindex $values [expr {max(0, int(ceil($share * [llength $values])) - 1)}]]
}
set classes {sram scan_in same_leaf same_branch gated_free cross_clock port}
dict for {endpoint record} $endpoints {
    set class [dict get $record class]
    if {$class ni $classes} { lappend classes $class }
    dict lappend members $class $endpoint
}
dict for {cell served} $hold_cells {
    dict incr cell_count [lindex $served 0]
}

set lines {}
lappend lines "hold audit of $::env(CHECK_DB) at FF"
lappend lines "constraints/flow.sdc (scan_en and test_mode free, so shift paths into SI and functional paths into D are both timed)"
lappend lines "judged with $::env(HOLD_SPEF) against the placement estimate"
lappend lines [format "worst hold slack: placement estimate %.1f ps, extracted %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $estimate]] [tcl::mathfunc::min {*}[dict values [dict map {key record} $endpoints {dict get $record slack}]]]]
lappend lines ""
lappend lines "hold cells: [dict size $hold_cells]"
dict for {master count} $hold_masters { lappend lines [format "  %-22s %6d" $master $count] }
lappend lines "each takes the class of the worst endpoint path through it; $traced on no endpoint's worst path were traced alone"
lappend lines ""
lappend lines "by endpoint class, from each endpoint's worst hold path extracted; buffered endpoints have a hold cell on it"
lappend lines "skew is capture minus launch clock arrival after CRPR, loss is slack on the estimate minus slack extracted, ps"
lappend lines [format "%-22s %6s %9s %8s %8s %8s %8s %8s %8s %8s" class cells endpoints buffered "skew avg" "skew max" "loss n" "loss avg" "loss p90" "loss max"]
set worst_lines {}
foreach class $classes {
    set cells [expr {[dict exists $cell_count $class] ? [dict get $cell_count $class] : 0}]
    if {![dict exists $members $class]} {
        lappend lines [format "%-22s %6d %9d %8d" $class $cells 0 0]
        continue
    }
    set skews {}
    set losses {}
    set ranked {}
    set buffered 0
    foreach endpoint [dict get $members $class] {
        set record [dict get $endpoints $endpoint]
        if {[llength [dict get $record cells]]} { incr buffered }
        if {[dict get $record skew] ne ""} { lappend skews [dict get $record skew] }
        if {[dict exists $estimate $endpoint]} { lappend losses [expr {[dict get $estimate $endpoint] - [dict get $record slack]}] }
        lappend ranked [list [dict get $record slack] [dict get $record start] $endpoint [dict get $record skew]]
    }
    set skew_text [expr {[llength $skews] ? [format "%8.1f %8.1f" [mean $skews] [tcl::mathfunc::max {*}$skews]] : [format "%8s %8s" - -]}]
    set loss_text [expr {[llength $losses] ? [format "%8d %8.1f %8.1f %8.1f" [llength $losses] [mean $losses] [percentile $losses 0.9] [tcl::mathfunc::max {*}$losses]] : [format "%8d" 0]}]
    lappend lines [format "%-22s %6d %9d %8d %s %s" $class $cells [llength [dict get $members $class]] $buffered $skew_text $loss_text]
    lappend worst_lines "$class"
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
        lassign $entry slack from to skew
        lappend worst_lines [format "  %7.1f ps  skew %6s  %s -> %s" $slack [expr {$skew eq "" ? "-" : [format %.1f $skew]}] $from $to]
    }
}
lappend lines ""
lappend lines "three worst hold paths of each class, extracted"
lappend lines {*}$worst_lines
lappend lines ""
lappend lines [format "run time %.1f min (placement estimate %.1f min)" [expr {([clock seconds] - $started) / 60.0}] [expr {$estimate_time / 60.0}]]

set report [open $::env(AUDIT_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
