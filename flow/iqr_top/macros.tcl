# Macro placement hook (MACRO_PLACEMENT_TCL): the floorplan script has placed the links and the
# SRAMs together with the pins, so only their legality is checked here.

source $::env(IQR_SCRIPTS)/checks.tcl
check_macros_legal [ord::get_db_block]
