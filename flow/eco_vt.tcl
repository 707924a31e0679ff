# Threshold-voltage swap ECO on the routed block, sourced by flow/eco.tcl once the extracted
# parasitics are loaded.
#
# The kit's LVT, RVT and SLVT flavours of a cell have the same size and the same pin and
# obstruction shapes; only the threshold implant layer differs. A swap between flavours
# therefore leaves every wire and every pin access as it is and needs no routing, and the
# extracted parasitics stay valid. Setup is repaired by swapping cells on failing paths to a
# faster flavour (repair_timing with vt_swap alone); hold by swapping cells on failing hold
# paths to a slower flavour where the setup slack through the cell allows it.
#
# Slew is mended the same way: the driver of a net whose pins come near the limit moves to a
# faster flavour.
#
# The swaps are written to a list, which flow/eco_apply.tcl applies to the database that
# eco.tcl wrote before extraction (extraction drops the router's patches).

proc vt_flavour {master} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base vt]} { return [list $base $vt] }
    return {}
}

# Faster to slower.
set ::vt_order {SL L R}

proc vt_swap_to {inst vt} {
    lassign [vt_flavour [[$inst getMaster] getName]] base
    set master [[ord::get_db] findMaster $base$vt]
    if {$master eq "NULL"} { return 0 }
    set name [string map {\\ {}} [$inst getName]]
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$base$vt] 0]
    return 1
}

proc vt_worst_setup_through {pin} {
    set paths [find_timing_paths -through $pin -scenes slow -path_delay max -group_path_count 1]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

# Hold: for each failing endpoint at either corner, take the cells of its worst hold path,
# nearest the endpoint first, and move one to the next slower flavour where the setup slack
# through it stays above the margin. Paths are found again after every swap, because a swap
# rebuilds the timing graph under any path already found.
proc vt_hold_cells {endpoint scene} {
    set paths [find_timing_paths -to $endpoint -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] >= 0} { return {} }
    set cells {}
    foreach point [lreverse [get_property [lindex $paths 0] points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(SDF|DFF|DLL|ICG|TIE|fakeram)} [get_property $cell ref_name]]} continue
        lappend cells [list [get_full_name $cell] [get_full_name $pin]]
    }
    return $cells
}

proc vt_repair_hold {setup_margin max_rounds} {
    set swaps 0
    for {set round 0} {$round < $max_rounds} {incr round} {
        set changed 0
        foreach scene {fast slow} {
            set endpoints {}
            foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
                lappend endpoints [get_full_name [get_property $path endpoint]]
            }
            foreach endpoint $endpoints {
                set target [sta::find_pin $endpoint]
                if {$target eq "NULL" || $target eq ""} continue
                foreach item [vt_hold_cells $target $scene] {
                    lassign $item cell_name pin_name
                    set inst [sta::sta_to_db_inst [sta::find_instance $cell_name]]
                    set flavour [vt_flavour [[$inst getMaster] getName]]
                    if {![llength $flavour]} continue
                    set vt [lindex $flavour 1]
                    set index [lsearch -exact $::vt_order $vt]
                    if {$index == [llength $::vt_order] - 1} continue
                    if {![vt_swap_to $inst [lindex $::vt_order [expr {$index + 1}]]]} continue
                    if {[vt_worst_setup_through [sta::find_pin $pin_name]] < $setup_margin} {
                        vt_swap_to $inst $vt
                        continue
                    }
                    incr swaps
                    incr changed
                    break
                }
            }
        }
        if {!$changed} break
    }
    return $swaps
}

# Setup: for each failing endpoint, take the cells of its worst setup path and move each to
# the next faster flavour, keeping a swap only where the hold slack through the cell stays
# above the margin at both corners. repair_timing's own move does not look at hold, and on
# run 7 the worst setup paths carry hold buffers that other endpoints need.
proc vt_path_cells {endpoint scene delay} {
    set paths [find_timing_paths -to $endpoint -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return {} }
    set cells {}
    foreach point [get_property [lindex $paths 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(SDF|DFF|DLL|ICG|TIE|fakeram)} [get_property $cell ref_name]]} continue
        lappend cells [list [get_full_name $cell] [get_full_name $pin]]
    }
    return $cells
}

proc vt_worst_hold_through {pin} {
    set worst 1e9
    foreach scene {fast slow} {
        set paths [find_timing_paths -through $pin -scenes $scene -path_delay min -group_path_count 1]
        if {[llength $paths]} { set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}] }
    }
    return $worst
}

proc vt_repair_setup {setup_margin hold_margin max_rounds} {
    set swaps 0
    for {set round 0} {$round < $max_rounds} {incr round} {
        set changed 0
        set endpoints {}
        foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1] {
            lappend endpoints [get_full_name [get_property $path endpoint]]
        }
        foreach endpoint $endpoints {
            set target [sta::find_pin $endpoint]
            if {$target eq "NULL" || $target eq ""} continue
            foreach item [vt_path_cells $target slow max] {
                lassign $item cell_name pin_name
                set inst [sta::sta_to_db_inst [sta::find_instance $cell_name]]
                set flavour [vt_flavour [[$inst getMaster] getName]]
                if {![llength $flavour]} continue
                set vt [lindex $flavour 1]
                set index [lsearch -exact $::vt_order $vt]
                if {$index == 0} continue
                if {![vt_swap_to $inst [lindex $::vt_order [expr {$index - 1}]]]} continue
                if {[vt_worst_hold_through [sta::find_pin $pin_name]] < $hold_margin} {
                    vt_swap_to $inst $vt
                    continue
                }
                incr swaps
                incr changed
            }
        }
        if {!$changed} break
    }
    return $swaps
}

# Slew: the route stage repairs slew on estimated wires, so a long net can still come out
# over the limit once extracted. Each pin within the margin of the limit at the slow corner
# has its net's driver moved to the next faster flavour, kept only where hold through the
# driver stays above the margin at both corners. This runs after the hold swaps, whose
# slower cells drive with more slew.
proc vt_slew_parse {text} {
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "eco: slew report line not read: $line"
        }
    }
    return $pins
}

proc vt_slew_pins {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    return [vt_slew_parse [sta::redirect_string_end]]
}

proc vt_repair_slew {limit hold_margin max_rounds} {
    set swaps 0
    set tried [dict create]
    for {set round 0} {$round < $max_rounds} {incr round} {
        set changed 0
        set seen [dict create]
        foreach pin_name [vt_slew_pins $limit] {
            set pin [sta::find_pin $pin_name]
            if {$pin eq "NULL" || $pin eq ""} { error "eco: slew pin $pin_name not found" }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                set cell_name [get_full_name [get_cells -of_objects $driver]]
                if {[dict exists $tried $cell_name] || [dict exists $seen $cell_name]} continue
                dict set seen $cell_name 1
                set inst [sta::sta_to_db_inst [sta::find_instance $cell_name]]
                set flavour [vt_flavour [[$inst getMaster] getName]]
                if {![llength $flavour]} continue
                set vt [lindex $flavour 1]
                set index [lsearch -exact $::vt_order $vt]
                if {$index == 0} continue
                if {![vt_swap_to $inst [lindex $::vt_order [expr {$index - 1}]]]} continue
                if {[vt_worst_hold_through [sta::find_pin [get_full_name $driver]]] < $hold_margin} {
                    vt_swap_to $inst $vt
                    dict set tried $cell_name 1
                    continue
                }
                incr swaps
                incr changed
            }
        }
        if {!$changed} break
    }
    return $swaps
}

# Every instance's master before the swaps, to check them afterwards and to list them.
proc vt_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $masters
}

# The swaps as "instance master" lines; anything other than a flavour change is an error.
proc vt_write_swaps {before file} {
    set out [open $file w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} { close $out; error "eco: $name is new; a flavour swap adds no cell" }
        lassign [dict get $before $name] master location orient
        set now [[$inst getMaster] getName]
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { close $out; error "eco: $name moved" }
        if {$now eq $master} continue
        lassign [vt_flavour $master] base_before
        lassign [vt_flavour $now] base_now
        if {$base_before eq "" || $base_before ne $base_now} { close $out; error "eco: $name changed from $master to $now, not a flavour swap" }
        puts $out "$name $now"
        incr count
    }
    if {[dict size $before] != [llength [[ord::get_db_block] getInsts]]} { close $out; error "eco: the number of cells changed" }
    close $out
    return $count
}
