source flow/corners.tcl
set build $::env(FINAL_BUILD)
set handoff $::env(HANDOFF)
set top $::env(DESIGN_TOP)
set mode $::env(HANDOFF_MODE)
read_db $build/final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

# project files inlined
# Sign-off's procedures are left out. Their one lasting effect on the constraints is the
# propagated clocks, which take the place of the line that sources them.
proc expand {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set lines {}
    foreach line [split [string trimright $text "\n"] "\n"] {
        if {![regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
            lappend lines $line
        } elseif {[string match */signoff/sdc.tcl $sourced]} {
            lappend lines "# built clock trees" "set_propagated_clock \[all_clocks\]"
        } elseif {[string match constraints/* $sourced]} {
            lappend lines {*}[expand $sourced]
        } else {
            error "handoff: $path sources $sourced, which the hand-off cannot inline"
        }
    }
    return $lines
}

# reference registers
# Port budgets count from the mean clock arrival at the registers. In the hand-off it is
# the register that sign-off's procedure picks on this database, nearest the mean at both
# corners, with the means beside it.
set lines {}
foreach line [expand constraints/$mode.sdc] {
    while {[regexp {\[at_mean_arrival\s+(\w+)\]} $line call clock]} {
        lassign [at_mean_arrival $clock] -> name -> pin
        if {$pin eq ""} { error "handoff: $clock has no built tree" }
        set slow [mean_clock_arrival $clock slow]
        set fast [mean_clock_arrival $clock fast]
        lappend lines [format "# %s: mean arrival at the registers %.1f ps at SS and %.1f ps at FF" $clock $slow $fast]
        puts [format "handoff: %s %s mean arrival %.1f ps at SS, %.1f ps at FF, reference %s" $mode $clock $slow $fast [get_full_name $pin]]
        set line [string map [list $call "\[list -clock $name -reference_pin \[get_pins {[get_full_name $pin]}\]\]"] $line]
    }
    if {[regexp {clock_arrival|signoff/} $line]} {
        error "handoff: no number for '$line'"
    }
    lappend lines $line
}
set file [open $handoff/${top}_$mode.sdc w]
puts $file [join $lines "\n"]
close $file

# The constraints as read go beside the hand-off, where the check compares them with the
# hand-off copy as read in a session without sign-off's procedures.
write_sdc -digits 6 $handoff/logs/${mode}_project.sdc
