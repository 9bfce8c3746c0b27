# One mode's constraints at one corner with the port budgets resolved, for the hand-off (openroad)

source [file join [file dirname [info script]] common.tcl]

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set output [setting HANDOFF_SDC]
set scratch [setting HANDOFF_SCRATCH]
set constraints [setting HANDOFF_CONSTRAINTS]/${level}_$mode.sdc
file mkdir $scratch

read_views $corner $scratch
set odb [input HANDOFF_ODB]
read_db $odb
set spef [input HANDOFF_SPEF]
read_parasitics $spef
check_annotation $scratch/annotation.rpt

# The port budgets count from the mean clock arrival, which the sign-off helper measures on the
# built tree at this corner. The reference pins and the DFE offset differ between corners, so
# each corner gets its own file.
set ::clock_tree_built 1
signoff_names $corner $mode
read_sdc $constraints
check_clocked

# Port loads are timed right only once the SPEF is read again.
read_parasitics $spef

write_sdc -no_timestamp -digits 4 $scratch/written.sdc
set channel [open $scratch/written.sdc]
set lines [split [read $channel] "\n"]
close $channel

# write_sdc lists the derates of library cells in hash order. They are sorted in place, so that
# a file written again from the same inputs is the same file.
set places [lsearch -all -regexp $lines {^set_timing_derate .*\[get_lib_cells }]
foreach place $places derate [lsort [lmap place $places {lindex $lines $place}]] {
  lset lines $place $derate
}
set body [join $lines "\n"]
set channel [open $output.part w]
puts $channel "# $level, $mode mode at $corner: written by flow/handoff/write_sdc.tcl from"
puts $channel "# constraints/${level}_$mode.sdc at commit [setting HANDOFF_COMMIT] on"
puts $channel "# [string map [list $handoff_root/ {}] $odb] with [string map [list $handoff_root/ {}] $spef]."
puts $channel "# Units ps and fF."
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $body
close $channel

# Figures for the read-back
set channel [open [setting HANDOFF_FIGURES] w]
foreach figure [slack_figures] {
  puts $channel [join $figure " "]
}
close $channel
file rename -force $output.part $output
puts "handoff: $output"
