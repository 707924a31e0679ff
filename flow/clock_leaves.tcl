# Leaf work after the tree builder, for release 2.1's tree stage. flow/cts.tcl does the same
# inline for releases 1.x and 2.0 and is kept byte for byte, so that make does not rebuild them.

# sram clock buffers
# An SRAM clock pin loads 25 fF at the pin edge, up to 100 um from its gate's tree, and the
# leaf wire to it alone took 100 ps at SS. Each pin is fed from its gate's output through a
# buffer midway and a buffer beside the pin, which is about as deep as the gate's own tree.
proc sram_clock_buffers {sram_master buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $sram_master} continue
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        while 1 {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        set old [$pin getNet]
        $pin disconnect
        set middle [clock_buffer_on $net $master clkbuf_sram_[incr count]_middle]
        set near [clock_buffer_on [[$middle findITerm Y] getNet] $master clkbuf_sram_$count]
        $pin connect [[$near findITerm Y] getNet]
        lassign [sram_pin_outside $pin] x y
        $near setLocation $x $y
        $near setPlacementStatus PLACED
        lassign [expr {$driver eq "" ? [list $x $y] : [$driver getLocation]}] gate_x gate_y
        $middle setLocation [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]
        $middle setPlacementStatus PLACED
        remove_unloaded_buffers $old
    }
    return $count
}

# clock buffers left without loads, up the tree
proc remove_unloaded_buffers {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# a clock buffer fed from net, with a new net on its output
proc clock_buffer_on {net master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $buffer
}

proc sink_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc place_at_sinks {inst iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $inst setPlacementStatus PLACED
}

# long leaves
# A leaf wider than the span limit is halved across its longer side, the far half on a
# buffer of its own, and a tree net that drives registers beside buffers hands the
# registers to a leaf of their own.
proc split_long_leaves {span_limit} {
    set block [ord::get_db_block]
    set leaves {}
    set mixed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks $iterm }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} continue
        set registers [lmap sink $sinks {expr {[string match BUF* [[[$sink getInst] getMaster] getName]] ? [continue] : $sink}}]
        if {[llength $registers] == [llength $sinks]} {
            lappend leaves $driver
        } elseif {[llength $registers] && [tcl::mathfunc::max {*}[sink_span $sinks]] > $span_limit} {
            lappend mixed $driver $registers
        }
    }
    set split 0
    foreach {driver registers} $mixed {
        set buffer [clock_buffer_on [[$driver findITerm Y] getNet] [$driver getMaster] clkbuf_leaf_[incr split]]
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect [[$buffer findITerm Y] getNet]
        }
        place_at_sinks $buffer $registers
        lappend leaves $buffer
    }
    while {[llength $leaves]} {
        set leaves [lassign $leaves driver]
        set net [[$driver findITerm Y] getNet]
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        lassign [sink_span $sinks] span_x span_y
        if {max($span_x, $span_y) <= $span_limit || [llength $sinks] < 2} continue
        set axis [expr {$span_x >= $span_y ? 1 : 2}]
        set sinks [lsort -command [list apply {{axis a b} {expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}}} $axis] $sinks]
        set half [expr {[llength $sinks] / 2}]
        set buffer [clock_buffer_on [[$driver findITerm A] getNet] [$driver getMaster] clkbuf_leaf_[incr split]]
        foreach iterm [lrange $sinks $half end] {
            $iterm disconnect
            $iterm connect [[$buffer findITerm Y] getNet]
        }
        place_at_sinks $driver [lrange $sinks 0 [expr {$half - 1}]]
        place_at_sinks $buffer [lrange $sinks $half end]
        lappend leaves $driver $buffer
    }
    return $split
}

# clock gates
# Each gate takes the faster gate cell and stands at the centre of its sinks, where its own
# tree starts. Copies of the large gates by region doubled the tree's buffers and raised
# the insertion delay (runs/run16.rst), so none is made.
proc place_clock_gates {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock gates: no $master_name" }
    set gates 0
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        $gate swapMaster $master
        set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        place_at_sinks $gate $sinks
        incr gates
    }
    return $gates
}

# clock trunk
# The port drives a long wire to the root of the tree at the centre of its sinks. A buffer
# beside the port and one midway keep the port's driving cell on a short load.
proc clock_trunk {port master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    # repair buffers that placement put on the port's net are taken out first
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads] != 1} break
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]] || [string match clkbuf* [$buffer getName]]} break
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set core [$block getCoreArea]
    set near [clock_buffer_on $net $master clkbuf_trunk_${port}_0]
    set middle [clock_buffer_on [[$near findITerm Y] getNet] $master clkbuf_trunk_${port}_1]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect [[$middle findITerm Y] getNet]
    }
    $near setLocation [expr {max($port_x, [$core xMin])}] [expr {min(max($port_y, [$core yMin]), [$core yMax])}]
    $near setPlacementStatus PLACED
    $middle setLocation [expr {($port_x + $x) / 2}] [expr {($port_y + $y) / 2}]
    $middle setPlacementStatus PLACED
    return [llength $loads]
}
