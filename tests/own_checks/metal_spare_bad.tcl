# spare_connect of flow/metal_spares.tcl on bad uses: a cell that is no spare, an input
# that is no longer tied, and an output that drives a net already. Each must stop with an
# error; the script fails if one of them goes through.
read_db $::env(CHECK_DB)
set ::env(FLOW_BUILD) $::env(BAD_BUILD)
source flow/metal_spares.tcl
set block [ord::get_db_block]
set net [odb::dbNet_create $block metal_bad_net]
set passed 0
foreach {label script} {
    "a cell that is no spare" {spare_connect [[lindex [$block getInsts] 0] getName] A $net}
    "an input that is no longer tied" {spare_connect spare_g000_inv_0 A $net; spare_connect spare_g000_inv_0 A $net}
    "an output that drives a net already" {spare_connect spare_g000_inv_1 Y $net; spare_connect spare_g000_inv_1 Y $net}
} {
    if {[catch $script message]} {
        puts "refused $label: $message"
    } else {
        puts "FAIL: spare_connect took $label"
        incr passed
    }
}
exit [expr {$passed ? 1 : 0}]
