set build $::env(FLOW_BUILD)
set corner $::env(CLOCK_CORNER)
suppress_message STA 1212
read_db $build/final.odb
foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# sinks of each clock
# The SRAM clock pins are counted apart from the registers, because the macro's timing
# view is typical only.
set sram_pins {}
foreach inst [get_cells -filter "ref_name == $::env(SRAM_MASTER)"] {
    lappend sram_pins {*}[get_pins -of_objects $inst -filter is_clock]
}
if {![llength $sram_pins]} { error "clock report: no $::env(SRAM_MASTER) clock pin found" }

# A sink's insertion delay is the rising edge's arrival midway between the early and the
# late path, the way the port budgets count it, so the derates cancel.
proc insertion {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "clock report: [get_full_name $pin] has no clock arrival" }
    return [expr {($early + $late) / 2.0}]
}

# The table also goes to the file named in CLOCK_REPORT, if any.
set ::report [expr {[info exists ::env(CLOCK_REPORT)] ? [open $::env(CLOCK_REPORT) a] : ""}]
proc say {line} {
    puts $line
    if {$::report ne ""} { puts $::report $line }
}

proc row {clock sinks delays} {
    set delays [lsort -real $delays]
    set count [llength $delays]
    set min [lindex $delays 0]
    set max [lindex $delays end]
    set mean [expr {[tcl::mathop::+ {*}$delays] / $count}]
    say [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $sinks $count $min $mean $max [expr {$max - $min}]]
}

say "corner $corner, $build/final.odb with final.spef, constraints/func.sdc"
say "insertion delay from the clock port, ps"
say [format "%-9s %-10s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach clock {clk ring_clk} {
    set registers {}
    set own_srams {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {$pin in $sram_pins} {
            lappend own_srams $pin
        } else {
            lappend registers $pin
        }
    }
    if {![llength $registers]} { error "clock report: $clock reaches no register" }
    set register_delays [lmap pin $registers {insertion $pin}]
    row $clock registers $register_delays
    if {[llength $own_srams]} {
        set sram_delays [lmap pin $own_srams {insertion $pin}]
        row $clock srams $sram_delays
        row $clock all [concat $register_delays $sram_delays]
    }
}
if {$::report ne ""} {
    puts $::report ""
    close $::report
}
