set script [file normalize [info script]]
set lines {}

proc say {line} {
    lappend ::lines $line
    puts $line
}

# A failure still writes what was found up to that point, so that the report shows the cause.
proc fail {message} {
    say "FAIL: $message"
    if {[info exists ::env(SPARE_REPORT)] && ![info exists ::env(SPARE_CORNER)]} {
        file mkdir [file dirname $::env(SPARE_REPORT)]
        set report [open $::env(SPARE_REPORT) w]
        puts $report [join $::lines \n]
        close $report
    }
    exit 1
}

foreach name {CHECK_DB SPARE_REPORT SPARE_REACH SRAM_MASTER SLOW_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "spare report: $name is not set" }
}
set database $::env(CHECK_DB)
if {![file exists $database]} { fail "spare report: $database not found" }
file mkdir [file dirname $::env(SPARE_REPORT)]
suppress_message STA 1212
read_db $database
set block [ord::get_db_block]
set um [ord::microns_to_dbu 1]

# leakage of one corner
# Each corner has its own session, because a cell's first Liberty read wins in a session.
# The main session starts this script again with SPARE_CORNER set and reads its lines.
if {[info exists ::env(SPARE_CORNER)]} {
    set corner $::env(SPARE_CORNER)
    foreach lib $::env(SLOW_LIBS) {
        if {$corner eq "TT"} { set lib [file join [file dirname $lib] [string map {_SS_ _TT_} [file tail $lib]]] }
        if {![file exists $lib]} { fail "spare report: $lib not found" }
        read_liberty $lib
    }
    set scene [sta::cmd_scene]
    foreach inst [get_cells spare_g*] {
        if {[$inst liberty_cell] eq "NULL"} { fail "spare report: no $corner Liberty for [get_full_name $inst]" }
        puts [format "leakage %s %s %.6e" [get_full_name $inst] [get_property $inst ref_name] \
            [lindex [sta::instance_power $inst $scene] 2]]
    }
    exit 0
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::um}]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# A unit is the first level of the name, with a clone's prefix dropped, and each transform
# lane is a unit of its own.
proc unit_of {name} {
    regsub {^clone_[0-9]+_} [plain $name] {} name
    if {[regexp {^(u_dft\.lanes\[[0-9]+\])\.} $name -> unit]} { return $unit }
    if {[string first . $name] < 0} { return top }
    return [lindex [split $name .] 0]
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $values $middle] }
    return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

say "spare cells of $database"
say ""

# groups and registers
set members [dict create]
set masters [dict create]
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(spare_g[0-9]+)_} $name -> group]} {
        dict lappend members $group $inst
        dict incr masters $master
    } elseif {[regexp {^(SDFH|DFF|DLL)} $master]} {
        lappend registers [list $name {*}[centre [$inst getBBox]]]
    }
}
if {![dict size $members]} { fail "spare report: no spare group in $database" }
if {![llength $registers]} { fail "spare report: no register in $database" }
set groups [lsort [dict keys $members]]
foreach group $groups {
    set sx 0.0
    set sy 0.0
    foreach inst [dict get $members $group] {
        lassign [centre [$inst getBBox]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength [dict get $members $group]]
    dict set places $group [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# channels
# The SRAM columns split the core into gaps. The widest gap is the centre, and the others are
# the SRAM pin channels, named after the SRAMs on either side as on the layout picture.
set sram_columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    set box [$inst getBBox]
    set label [plain [$inst getName]]
    regexp {buffer\[(\d+)\]\.bank\[(\d+)\]} $label -> buffer bank
    if {[info exists bank]} { set label "B$buffer.$bank" }
    lappend sram_columns [list [expr {[$box xMin] / double($um)}] [expr {[$box xMax] / double($um)}] $label]
    unset -nocomplain buffer bank
}
if {![llength $sram_columns]} { fail "spare report: no $::env(SRAM_MASTER) in $database" }
set sram_columns [lsort -real -index 0 $sram_columns]
set gaps {}
for {set i 1} {$i < [llength $sram_columns]} {incr i} {
    lassign [lindex $sram_columns [expr {$i - 1}]] -> left left_label
    lassign [lindex $sram_columns $i] right -> right_label
    set label "channel $left_label/$right_label"
    lappend gaps [list $left $right $label [expr {$right - $left}]]
}
set widest [lindex [lsort -real -decreasing -index 3 $gaps] 0 2]
foreach group $groups {
    lassign [dict get $places $group] x
    set region edge
    foreach gap $gaps {
        lassign $gap left right label
        if {$x > $left && $x < $right} { set region [expr {$label eq $widest ? "centre" : $label}] }
    }
    dict set regions $group $region
}

# nearest group of each register
set reach_limit $::env(SPARE_REACH)
set reaches {}
set owners [dict create]
set farthest [dict create]
foreach register $registers {
    lassign $register name x y
    set best ""
    foreach group $groups {
        lassign [dict get $places $group] gx gy
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest_group $group
        }
    }
    lappend reaches [list [plain $name] $nearest_group $best]
    set unit [unit_of $name]
    set count [expr {[dict exists $owners $nearest_group $unit] ? [dict get $owners $nearest_group $unit] + 1 : 1}]
    dict set owners $nearest_group $unit $count
    if {![dict exists $farthest $nearest_group] || $best > [dict get $farthest $nearest_group]} { dict set farthest $nearest_group $best }
}
set reaches [lsort -real -decreasing -index 2 $reaches]
# A group that is no register's nearest takes the unit of the register nearest to it.
foreach group $groups {
    if {[dict exists $owners $group]} {
        set units [dict get $owners $group]
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $units]] 0]
    } else {
        lassign [dict get $places $group] gx gy
        set best ""
        foreach register $registers {
            lassign $register name x y
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set unit "[unit_of $name], nearest"
            }
        }
    }
    dict set group_units $group $unit
}

# counts
say "cells by master"
say [format "%-24s %6s" master cells]
foreach master [lsort [dict keys $masters]] {
    say [format "%-24s %6d" $master [dict get $masters $master]]
}
say [format "%-24s %6d" total [tcl::mathop::+ {*}[dict values $masters]]]
say ""

say "groups by unit region (the unit owning most registers nearest the group, or else the unit of the register nearest it)"
foreach group $groups {
    set key [dict get $group_units $group]
    if {[dict get $regions $group] ne "centre"} { append key ", [dict get $regions $group]" }
    dict incr region_groups $key
    dict incr region_cells $key [llength [dict get $members $group]]
}
say [format "%-44s %6s %6s" "unit region" groups cells]
foreach key [lsort [dict keys $region_groups]] {
    say [format "%-44s %6d %6d" $key [dict get $region_groups $key] [dict get $region_cells $key]]
}
say ""

say "groups, with the registers nearest each and the farthest of them"
say [format "%-10s %8s %8s %5s  %-22s %-16s %9s %8s" group x_um y_um cells region unit registers far_um]
foreach group $groups {
    lassign [dict get $places $group] x y
    set total 0
    if {[dict exists $owners $group]} { set total [tcl::mathop::+ {*}[dict values [dict get $owners $group]]] }
    set reach [expr {[dict exists $farthest $group] ? [format %.2f [dict get $farthest $group]] : "-"}]
    say [format "%-10s %8.2f %8.2f %5d  %-22s %-16s %9d %8s" $group $x $y [llength [dict get $members $group]] \
        [dict get $regions $group] [dict get $group_units $group] $total $reach]
}
say ""

# reach
set beyond 0
foreach reach $reaches {
    if {[lindex $reach 2] > $reach_limit} { incr beyond }
}
say [format "registers farthest from their nearest group, of %d, Manhattan from the bbox centre to the group's centre, bound %.1f um" \
    [llength $reaches] $reach_limit]
say [format "%-70s %-10s %8s" register group um]
foreach reach [lrange $reaches 0 9] {
    say [format "%-70s %-10s %8.2f" {*}$reach]
}
say ""

# clock leaves
# A leaf is a net on register or SRAM clock pins. It belongs to the first clock gate above it,
# or to the clk root when there is none. Every leaf from the ring_clk port also belongs to
# ring_clk.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc trace_owner {net} {
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "ring_clk"} { return [list ring_clk $gate] }
                if {[$bterm getName] eq "clk"} { return [list [expr {$gate eq "" ? "clk root" : $gate}] $gate] }
            }
            fail "spare report: clock net [plain [$net getName]] comes from neither clk nor ring_clk"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} { set gate [plain [$inst getName]] }
            set input [$inst findITerm CLK]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
            }
            if {[llength $inputs] != 1} { fail "spare report: clock path through $master [plain [$inst getName]]" }
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
        if {$net eq "NULL"} { fail "spare report: clock input of [plain [$inst getName]] is open" }
    }
    fail "spare report: clock path above [plain [$net getName]] is deeper than $depth cells"
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return [centre [[$iterm getInst] getBBox]] }
    return [list [expr {$x / double($::um)}] [expr {$y / double($::um)}]]
}

set leaves [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_g* $name]} continue
    set master [[$inst getMaster] getName]
    if {$master eq $::env(SRAM_MASTER)} {
        set pin [$inst findITerm clk]
    } elseif {[regexp {^(SDFH|DFF|DLL)} $master]} {
        set pin [$inst findITerm CLK]
    } else {
        continue
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { fail "spare report: clock pin of [plain $name] is open" }
    dict lappend leaves [[$pin getNet] getName] $pin
}
set points [dict create]
set buffered 0
set clock_gates [dict create]
set ring_gates [dict create]
dict for {net_name pins} $leaves {
    set net [$block findNet $net_name]
    lassign [trace_owner $net] owner gate
    if {$owner eq "ring_clk"} {
        if {$gate ne ""} { dict set ring_gates $gate 1 }
    } elseif {$gate ne ""} {
        dict set clock_gates $gate 1
    }
    set owners [list $owner]
    if {$owner eq "ring_clk" && $gate ne ""} { lappend owners $gate }
    set driver [driver_of $net]
    foreach column $owners {
        foreach pin $pins {
            dict lappend points $column [pin_place $pin]
        }
        if {$driver ne "NULL"} { dict lappend points $column [pin_place $driver] }
    }
    if {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} { incr buffered }
}

set leaf_table [file rootname $::env(SPARE_REPORT)]_leaves.tsv
if {!$buffered} {
    file delete -force $leaf_table
    say "clock leaves: skipped, because no clock buffer drives a register or SRAM clock pin in $database,"
    say "so the clock tree is not built yet. Give the tree stage's or a later database for this part."
    say ""
} else {
    set gates [lsort [dict keys $clock_gates]]
    set columns [concat [list ring_clk "clk root"] $gates [lsort [dict keys $ring_gates]]]
    foreach column $columns {
        if {![dict exists $points $column]} { fail "spare report: no leaf of $column in $database" }
    }
    set table [open $leaf_table w]
    puts $table [join [concat group x_um y_um $columns] \t]
    set gated {}
    foreach group $groups {
        lassign [dict get $places $group] gx gy
        set row [list $group [format %.2f $gx] [format %.2f $gy]]
        set nearest_gate ""
        foreach column $columns {
            set best ""
            foreach point [dict get $points $column] {
                lassign $point x y
                set distance [expr {abs($x - $gx) + abs($y - $gy)}]
                if {$best eq "" || $distance < $best} { set best $distance }
            }
            lappend row [format %.2f $best]
            dict set leaf_distance $group $column $best
            if {$column in $gates && ($nearest_gate eq "" || $best < [dict get $leaf_distance $group $nearest_gate])} {
                set nearest_gate $column
            }
        }
        puts $table [join $row \t]
        dict set nearest_gates $group $nearest_gate
        lappend gated [list $group [dict get $leaf_distance $group $nearest_gate]]
    }
    close $table

    say [format "clock leaves: %d leaves, %d behind clock buffers; %d clock gates on clk and %d on ring_clk, whose leaves also count as ring_clk's" \
        [dict size $leaves] $buffered [llength $gates] [dict size $ring_gates]]
    say "nearest clock sink pin or leaf driver from each group's centre, Manhattan, um ($leaf_table has every gate)"
    say [format "%-10s %9s %9s %9s  %s" group ring_clk clk_root gated "nearest gate"]
    foreach group $groups {
        set gate [dict get $nearest_gates $group]
        say [format "%-10s %9.2f %9.2f %9.2f  %s" $group [dict get $leaf_distance $group ring_clk] \
            [dict get $leaf_distance $group "clk root"] [dict get $leaf_distance $group $gate] $gate]
    }
    set worst [lindex [lsort -real -decreasing -index 1 $gated] 0]
    say [format "nearest gated leaf over %d groups: median %.2f um, max %.2f um (%s)" [llength $gated] \
        [median [lmap item $gated {lindex $item 1}]] [lindex $worst 1] [lindex $worst 0]]
    say ""
}

# leakage
set leakage [dict create]
foreach corner {TT SS} {
    foreach master [dict keys $masters] { dict set leakage $corner $master 0.0 }
    set ::env(SPARE_CORNER) $corner
    set status [catch {exec openroad -no_splash -exit -threads 1 $script 2>@1} output]
    unset ::env(SPARE_CORNER)
    if {$status} {
        set messages [lsearch -all -inline -regexp [split $output \n] {^(FAIL|Error)}]
        fail "spare report: leakage session at $corner failed: [join $messages {; }]"
    }
    set count 0
    foreach line [split $output \n] {
        if {![string match "leakage *" $line]} continue
        lassign $line -> name master watts
        dict set leakage $corner $master [expr {[dict get $leakage $corner $master] + $watts}]
        incr count
    }
    if {$count != [tcl::mathop::+ {*}[dict values $masters]]} {
        fail "spare report: leakage session at $corner gave $count spare cells"
    }
}
say "spare leakage in uW by OpenSTA on the spare cells alone, TT 0.7 V 25 C and SS 0.63 V 100 C"
say [format "%-24s %6s %10s %10s" master cells TT "SS 100 C"]
foreach master [lsort [dict keys $masters]] {
    say [format "%-24s %6d %10.4f %10.4f" $master [dict get $masters $master] \
        [expr {1e6 * [dict get $leakage TT $master]}] [expr {1e6 * [dict get $leakage SS $master]}]]
}
say [format "%-24s %6d %10.4f %10.4f" total [tcl::mathop::+ {*}[dict values $masters]] \
    [expr {1e6 * [tcl::mathop::+ {*}[dict values [dict get $leakage TT]]]}] \
    [expr {1e6 * [tcl::mathop::+ {*}[dict values [dict get $leakage SS]]]}]]
say ""

# marks for the layout picture
set marks_file [file rootname $::env(SPARE_REPORT)]_marks.txt
set marks [open $marks_file w]
foreach group $groups {
    lassign [dict get $places $group] x y
    puts $marks [format "%.3f %.3f %d" $x $y [scan [string range $group 7 end] %d]]
}
close $marks
say "group centres for scripts/layout_picture.py --marks: $marks_file"

if {$beyond} {
    fail [format "%d of %d registers lie farther than %.1f um from every group, the worst %s at %.2f um from %s" \
        $beyond [llength $reaches] $reach_limit [lindex $reaches 0 0] [lindex $reaches 0 2] [lindex $reaches 0 1]]
}
set report [open $::env(SPARE_REPORT) w]
puts $report [join $lines \n]
close $report
