# The top's timing model at one corner, for the chip (openroad)

source [file join [file dirname [info script]] common.tcl]

set corner [setting HANDOFF_CORNER]
set output [setting HANDOFF_LIB]
set scratch [setting HANDOFF_SCRATCH]
file mkdir $scratch

read_views $corner $scratch
read_db [input HANDOFF_ODB]
set spef [input HANDOFF_SPEF]
read_parasitics $spef
check_annotation $scratch/annotation.rpt

# The shared constraints, which leave scan_en free, so that the model has the arcs of both modes.
# They are read without set_driving_cell, because write_timing_model would count the clock
# port's driver into every arc, which the chip then sees again from its own tree.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
signoff_names $corner func
read_sdc [setting HANDOFF_CONSTRAINTS]/iqr_top.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
read_parasitics $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
check_clocked

# The view carries the SDC's derates on its input constraints (view_derate.tcl).
source [file join [file dirname [info script]] .. scripts view_derate.tcl]
view_derate::write iqr_top_$corner $output.part
file rename -force $output.part $output
puts "handoff: $output"
