# Trial of a metal-only change on release 2.2, and no release: the data input of one
# register takes its net through the two spare inverters of the group beside it, so that the
# function stays as it is. It runs the steps of a metal-only change (doc/specification.rst,
# Metal-only changes) on release 2.2's database.
# The register lies 1.6 um from the inverters of spare_g027. On release 2.2's final database
# with the flow's extraction, its data input had 559 ps of setup slack at SS and 42.6 ps of
# hold slack at FF, and its net drives it alone.
set block [ord::get_db_block]
# The database keeps the netlist's escaped brackets in the name.
set register {u_back.u_dmap.u_even.fold_i_4\[0\]$_DFF_P_}
set data [eco_net $register D]
if {[$data getITermCount] != 2} { error "eco: [$data getName] has [$data getITermCount] pins, not a driver and the register" }
set middle [eco_new_net metal_trial_data_n]
set again [eco_new_net metal_trial_data]
spare_connect spare_g027_inv_0 A $data
spare_connect spare_g027_inv_0 Y $middle
spare_connect spare_g027_inv_1 A $middle
spare_connect spare_g027_inv_1 Y $again
eco_reconnect $register D $again
