yosys -import
set build $::env(FLOW_BUILD)
set top $::env(DESIGN_TOP)

# cells and the sram as black boxes
foreach lib $::env(SLOW_LIBS) {
    read_liberty -lib -overwrite $lib
}

# rtl
read_slang --top $top -G LANES=$::env(LANES) --compat=vcs --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -unset init

# coarse synthesis
# The units keep their hierarchy through mapping, so every cell name starts with its unit
# path (u_back.u_dmap., say).
# No flop is merged into a table's read port. memory_dff would take the twiddle angle
# register into the fine cosine table, and memory_map would rebuild it behind the table
# as unnamed flops that the register matching against the RTL cannot pair.
synth -top $top -nordff -run :fine
keep_hierarchy $top/t:* %M
flatten
synth -top $top -noabc -run fine:
opt_clean -purge

# registers keep the names of their wires
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# flops
set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt -purge

# logic, mapped for delay at the slow corner
set map_libs {}
foreach lib $::env(SLOW_LIBS) {
    foreach vt $::env(MAP_VTS) {
        if {[string match "*_${vt}_SS_*" $lib]} { lappend map_libs -liberty $lib }
    }
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -script flow/abc.script {*}$map_libs {*}$dont_use -D $::env(CLOCK_PERIOD_PS) -constr $build/abc.constr
setundef -zero

# units, with their cell counts, then one flat netlist
tee -q -o $build/synth_units.rpt stat {*}$map_libs -liberty $::env(SRAM_LIB)
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(BUFFER)

# reports
check -assert -mapped
tee -o $build/synth_stat.rpt stat {*}$map_libs -liberty $::env(SRAM_LIB)
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# flops kept off the scan chains
# Synchronizer and reset-synchronizer flops are found by the source file they come from.
tee -q -o $build/scan_excluded.txt select -list t:DFF* a:src=*ucix_sync2.sv* %i t:DFF* a:src=*ucix_reset_sync.sv* %i %u
