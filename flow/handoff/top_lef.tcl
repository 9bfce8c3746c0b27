# The top's abstract for the chip, from its final database (openroad)

source [file join [file dirname [info script]] common.tcl]

set output [setting HANDOFF_LEF]
read_db [input HANDOFF_ODB]
write_abstract_lef -bloat_occupied_layers $output.part
file rename -force $output.part $output
puts "handoff: $output"
