# Top level constraints, shared by both modes and by the flow (ps, fF)

# Clocks
if {![info exists clk_period]} {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
# Every input is driven by a BUFx4 at most. The carrier streams cross the north channel to
# the DFE, which is about 40 um of wire and a gate.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# The level's sign-off chooses the register nearest the mean from the top's own registers, since
# the links are macros there. A flat analysis of the top with its links takes the same register
# at each corner, named in ::iqr_reference_pins (clock to pin), so that the budgets that the level
# met are the budgets that the flat run judges.
foreach {clock name} {clk clk_outside ring_clk ring_outside} {
  if {[info exists ::iqr_reference_pins] && [dict exists $::iqr_reference_pins $clock]} {
    set $name [list -clock $clock -reference_pin [get_pins [dict get $::iqr_reference_pins $clock]]]
  } else {
    set $name [at_mean_arrival $clock]
  }
}

# The PHY and the DFE hang off the same root, 595 ps down at the slow corner, 185 ps after the
# planned mean sink of 410 ps. Inputs from them add the offset to their max delay, and the
# carrier outputs take it as a negative min. The DFE's tree scales with the block's own, 0.60 at
# FF and 0.75 at TT as a BUFx12f does in the kit's tables, so the offset is fixed at each
# corner. The level and the flat analysis then use the same figure. A session of the flow holds
# several corners and repairs hold at the fast one, so it takes the FF figure.
set dfe_hold_offsets {SS 185.0 TT 139.0 FF 111.0}
proc dfe_hold_offset {} {
  if {[info exists ::SIGNOFF_CORNER]} {
    set corner $::SIGNOFF_CORNER
  } elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner $::env(SIGNOFF_CORNER)
  } else {
    set corner FF
  }
  if {![dict exists $::dfe_hold_offsets $corner]} {
    error "dfe_hold_offset: no DFE offset for corner $corner"
  }
  return [dict get $::dfe_hold_offsets $corner]
}

set lanes [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$clk_outside -max 535 $lanes
set_input_delay {*}$clk_outside -min 0 $lanes

set carrier_outputs [get_ports {car_data[*] car_valid[*]}]
set_input_delay {*}$clk_outside -max 685 [get_ports {car_ready[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {car_ready[*]}]
set_output_delay {*}$clk_outside -max 500 $carrier_outputs
set_output_delay {*}$clk_outside -min [expr {-[dfe_hold_offset]}] $carrier_outputs

# Ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan, chain 4l+j is link l's chain j, chains 16 to 18 are the top's own on clk.
# Chains 3, 7, 11, 15 and 19 run on ring_clk.
set ring_chains {3 7 11 15 19}
set clk_scan_inputs {}
set clk_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_inputs "scan_in\[$chain\]"
    lappend ring_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
  }
}
# The tester's 500 ps apply while shifting at 100 MHz. At the functional period the
# scan outputs carry no data, and 100 ps outside keep them settling within the cycle.
if {$clk_period >= 10000} {
  set scan_output_budget 500
} else {
  set scan_output_budget 100
}
set_input_delay {*}$clk_outside -max 500 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside -max $scan_output_budget [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$ring_outside -max 5000 [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_outside -max 5000 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_outputs]

# scan_en reaches flops of both clocks and the links. Both modes hold it, and only the flow
# times it switching, at the clk period like any input. The short budget leaves its buffer tree,
# which is built right after global placement, and the SE setup of SDFH inside one cycle.
set_input_delay {*}$clk_outside -max 100 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 100 [get_ports scan_en] -add_delay
set_input_delay {*}$ring_outside -min 0 [get_ports scan_en] -add_delay

# Resets
set reset_ports [get_ports {rst_n ring_rst_n}]
set reset_pins [get_pins -hierarchical */RESETN]
# A hardened link is a macro here: its reset pins lead only to its own synchronizers.
set link_reset_pins [get_pins -quiet {u_link*/rst_n u_link*/ring_rst_n}]
if {[llength $link_reset_pins] > 0} {
  set reset_pins [concat $reset_pins $link_reset_pins]
}
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# Both resets are asynchronous at the port and load only the reset synchronizers of the top
# and the links, on RESETN of DFFASRHQNx1, the only flop with a reset pin. Only that path
# is bounded.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to $reset_pins
# Removal is meaningless for an asynchronous assertion, and release is synchronized inside.
set_false_path -hold -from $reset_ports -to $reset_pins

# The ring crossings are a four-phase request and acknowledge with held data, so only the
# path delay is bounded, to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from ring_clk back to clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Held data and synchronized handshakes leave no hold relation from clk to ring_clk,
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# nor from ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
