# Global route hook: the stage summary that decides whether detailed route is worth starting

source $::env(IQR_SCRIPTS)/reports.tcl
report_stage_summary grt
