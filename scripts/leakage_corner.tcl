suppress_message STA 1212
foreach name {CHECK_DB AUDIT_REPORT} {
    if {![info exists ::env($name)]} { error "leakage corner: $name is not set" }
}
set database $::env(CHECK_DB)
if {![file exists $database]} { error "leakage corner: $database not found" }
read_db $database
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
set_thread_count $::env(THREADS)

# leakage by flavour
# Leakage needs no activity, so no constraints are read.
set leakage [dict create LVT 0.0 RVT 0.0 SLVT 0.0 other 0.0]
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set master [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} continue
    switch -glob -- $master {
        *_SL { set vt SLVT }
        *_L { set vt LVT }
        *_R { set vt RVT }
        default { set vt other }
    }
    dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex [sta::instance_power $inst $scene] 2]}]
    dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $leakage]]
if {$total <= 0} { error "leakage corner: no leakage found on $database" }

set report [open $::env(AUDIT_REPORT) w]
set lines [list "leakage at SS 0.63 V 100 C, $database, mW" [format "%-6s %7s %9s %6s" vt cells leakage share]]
foreach vt {LVT RVT SLVT other} {
    lappend lines [format "%-6s %7d %9.4f %5.1f%%" $vt [dict get $counts $vt] [expr {1e3 * [dict get $leakage $vt]}] \
        [expr {100.0 * [dict get $leakage $vt] / $total}]]
}
lappend lines [format "%-6s %7d %9.4f" total [tcl::mathop::+ {*}[dict values $counts]] [expr {1e3 * $total}]]
lappend lines "other holds the $::env(SRAM_MASTER) macros, whose Liberty is typical only."
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Its leakage total checks the sum above. The dynamic columns rest on default activity.
report_power -digits 4
