# Link abstract for the top: one corner's Liberty, and the LEF at the slow corner
# Run through the ORFS make environment with the link's configuration and one name in CORNERS.
# With several corners loaded, every view gets the slow clock-to-output and hides hold at the top.

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "link abstract: load exactly one corner, not '$view_corner'"
}
set odb $::env(IQR_LINK_ODB)
set out $::env(IQR_ABSTRACT_DIR)
file mkdir $out

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints without set_driving_cell, because write_timing_model would count the clock
# port's driver into every arc, which the top then sees again from its own tree.
rename set_driving_cell iqr_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(IQR_LINK_SDC)
rename set_driving_cell {}
rename iqr_set_driving_cell set_driving_cell

# Parasitics and clocks as far as the database has come
regexp {^([0-9])} [file tail $odb] -> stage
set spef [file rootname $odb].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set view $out/iqr_link_$view_corner.lib
write_timing_model -library_name iqr_link_$view_corner $view

# Before the link's tree is built its clock is ideal, yet write_timing_model still counts the
# unbuffered clock gates (about 600 ps) as the clock tree path, which the top then subtracts from
# every output arc. The view of a database without a tree gets a tree path of zero.
if {$stage < 4} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set tree_path {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\))}
  set zeroed [regsub -all $tree_path $text {\10.00000\20.00000\3} text]
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  puts "link abstract: clock tree path set to zero on $zeroed arcs"
}
puts "link abstract: $view from [file tail $odb] (stage $stage)"
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/iqr_link.lef
  puts "link abstract: $out/iqr_link.lef"
}
