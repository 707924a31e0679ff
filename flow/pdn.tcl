set build $::env(FLOW_BUILD)
read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 carry the chip mesh, fed from bumps every 50 um along the length. No signal
# runs above M7, so they take the widest straps the rules allow, M8 at twice the density.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.8 -pitch 9.6 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 3.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants V6 cuts at least 45 nm apart and V8 cuts on a wider pitch than
# pdngen's default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram grids
# A turned SRAM's M4 supply stripes run along M5, so M6 straps join them by stacked vias
# instead. An upright SRAM's stripes run along M4, and M5 straps cross them.
# The core grid is cut around each SRAM grid's halo. At the full row halo, the rail of the
# row next to an SRAM's long edge lies on the cut and met no M5 strap (a drop of 26.5% in
# run 5), so the grid halo is half the row halo.
foreach sram [[ord::get_db_block] getInsts] {
    if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} continue
    set name [$sram getName]
    set pattern "^[regsub -all {\W} $name {\\&}]\$"
    define_pdn_grid -name sram_$name -macro -instances [list $pattern] -voltage_domains CORE -halo [expr {$::env(SRAM_HALO) / 2}] -grid_over_boundary
    if {[$sram getOrient] in {R0 MY MX R180}} {
        add_pdn_stripe -grid sram_$name -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
        add_pdn_stripe -grid sram_$name -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
        add_pdn_connect -grid sram_$name -layers {M4 M5}
        add_pdn_connect -grid sram_$name -layers {M5 M6}
    } else {
        add_pdn_stripe -grid sram_$name -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
        add_pdn_connect -grid sram_$name -layers {M4 M6}
    }
    add_pdn_connect -grid sram_$name -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb
