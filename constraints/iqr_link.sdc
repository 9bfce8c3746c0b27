# Link partition constraints, shared by both modes and by the flow (ps, fF)

# Clocks
if {![info exists clk_period]} {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock latency budget: 180 to 230 ps from the link clock pin to every sink, SRAMs included,
# with 20 ps of spread, at SS without derate. With 140 to 230 ps in the top to the link pin, the
# mean sink lands near 410 ps, and the top's own sinks are built to the latency measured here.

# Drivers and loads
# The top drives every link pin from a buffer or a clock tree leaf, modelled as BUFx4.
# An output sees about 20 um of wire in the top (0.17 fF/um) and the gate it feeds.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival at the link registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Boundary signals on clk are registered on both sides and get one cycle of wire.
# Of 1000 ps less 30 of uncertainty, the top side takes 600 and the link keeps 370 from
# pin to flop or flop to pin. The lanes fit too: 350 at the top port, 185 of PHY offset
# (595 against the planned mean sink of 410) and the top's port buffer.
set clk_inputs [get_ports {lane_data[*] lane_valid[*] sched_grant_valid[*] sched_grant_carrier[*]}]
set clk_outputs [get_ports {rd_data[*] rd_valid[*] rd_carrier[*] sched_push[*] sched_bank_busy[*]}]
set_input_delay {*}$clk_outside -max 600 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 600 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ring, half of the 10 ns ring_clk period on each side
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan, chains 0 to 2 on clk and chain 3 on ring_clk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$clk_outside -max 500 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 500 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[3]}]

# scan_en reaches flops of both clocks. It is held in both modes and only the flow times it
# switching, so it gets a short budget, which leaves its buffer tree and the 70 ps SE setup
# time of SDFH inside one clk cycle.
set_input_delay {*}$clk_outside -max 100 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 100 [get_ports scan_en] -add_delay
set_input_delay {*}$ring_outside -min 0 [get_ports scan_en] -add_delay

# Resets
set reset_ports [get_ports {rst_n ring_rst_n}]
set reset_pins [get_pins -hierarchical */RESETN]
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# Both resets are asynchronous at the port and load only the reset synchronizers, which take
# them on RESETN of DFFASRHQNx1, the only flop with a reset pin. Only that path is bounded.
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
