source flow/corners.tcl
set build $::env(FINAL_BUILD)
set handoff $::env(HANDOFF)
set top $::env(DESIGN_TOP)
set mode $::env(HANDOFF_MODE)
read_db $build/final.odb

# The hand-off copy is read without sign-off's procedures, with the same corners, and
# must give the same constraints as the project's files read with them.
read_constraints $handoff/${top}_$mode.sdc
write_sdc -digits 6 $handoff/logs/${mode}_handoff.sdc

proc constraints {path} {
    set file [open $path]
    set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*(#|$)}]
    close $file
    return $lines
}
set project [constraints $handoff/logs/${mode}_project.sdc]
set copy [constraints $handoff/logs/${mode}_handoff.sdc]
set differ 0
foreach a $project b $copy {
    if {$a ne $b} {
        if {[incr differ] <= 5} { puts "project:  $a\nhand-off: $b" }
    }
}
if {$differ} { error "handoff: ${top}_$mode.sdc differs from constraints/$mode.sdc in $differ lines" }
puts "handoff: ${top}_$mode.sdc gives the project's [llength $project] constraint lines"
