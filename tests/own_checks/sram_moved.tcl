# Moves the first SRAM one placement site east and writes the copy that bad_inputs.sh holds
# to the floorplan check's comparison with its start.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $inst setPlacementStatus FIRM
    break
}
write_db $::env(MOVED_DB)
