# Power grid hook: every supply pin on its net, the grid whole, the macros still legal

source $::env(IQR_SCRIPTS)/checks.tcl
set block [ord::get_db_block]
check_supplies $block 1
check_macros_legal $block
