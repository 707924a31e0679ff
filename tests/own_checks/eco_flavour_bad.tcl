# Makes flow/eco_vt.tcl's swap check see a cell whose master changed to another cell, not to
# another flavour of the same cell; vt_write_swaps must stop. Read by bad_inputs.sh.
read_db $::env(CHECK_DB)
source flow/eco_vt.tcl
set before [vt_masters]
set inst [lindex [[ord::get_db_block] getInsts] 100]
lassign [dict get $before [$inst getName]] master location orient
dict set before [$inst getName] [list NAND3xp33_ASAP7_75t_L $location $orient]
vt_write_swaps $before $::env(SWAPS)
