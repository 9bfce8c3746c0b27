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

# Without a tree, the link's flops stand at the budgeted insertion of its clock pin, as an ideal
# latency that the arcs then carry (IQR_LINK_LATENCY, ps at this corner).
if {$stage < 4} {
  set_clock_latency $::env(IQR_LINK_LATENCY) [get_clocks clk]
}

# The view carries the SDC's derates on its input constraints (view_derate.tcl).
set view $out/iqr_link_$view_corner.lib
source $::env(IQR_ROOT)/flow/scripts/view_derate.tcl
view_derate::write iqr_link_$view_corner $view

# Before the link's tree is built, write_timing_model still counts the unbuffered clock gates
# (about 600 ps) as the clock tree path, which the top would subtract from every arc: the view
# gets a tree path of zero. The clock pins' load is then every flop of the link (1.3 pF on clk),
# so they get that of the future tree's root instead (IQR_LINK_CLOCK_CAP, fF).
if {$stage < 4} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set tree_path {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\))}
  set zeroed [regsub -all $tree_path $text {\10.00000\20.00000\3} text]
  set clock_cap [format %.4f $::env(IQR_LINK_CLOCK_CAP)]
  foreach clock {clk ring_clk} {
    set pin_load [string map [list CLOCK $clock] \
      {(pin\("CLOCK"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+}]
    if {![regsub $pin_load $text "\\1$clock_cap" text]} {
      error "link abstract: no $clock pin capacitance in $view"
    }
  }
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  puts "link abstract: clock tree path set to zero on $zeroed arcs, clock pin loads $clock_cap fF, insertion $::env(IQR_LINK_LATENCY) ps"
}
puts "link abstract: $view from [file tail $odb] (stage $stage)"
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/iqr_link.lef
  puts "link abstract: $out/iqr_link.lef"
}
