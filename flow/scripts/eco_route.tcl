# Timing ECO on the routed database with new and resized cells, after the swaps of eco_hold.tcl

fconfigure stdout -buffering line
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_swap.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set clock_start [clock seconds]

proc step_done {name} {
  set now [clock seconds]
  puts [format "eco: %s took %d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}
set step_start $clock_start

# Parasitics and constraints in sign-off's order, as in the swap session. The swaps kept every
# wire, so the final report's SPEF still holds.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_in.spef
}
set ::clock_tree_built 1

# A mode's SDC is read over the other's. Shift mode sets clk_period, which the shared file keeps
# unless it is cleared first.
set sdc_files [dict create func $::env(IQR_ECO_SDC) shift $::env(IQR_ECO_SHIFT_SDC)]
proc read_mode {mode} {
  unset -nocomplain ::clk_period
  read_sdc [dict get $::sdc_files $mode]
  set_propagated_clock [all_clocks]
  set ::mode $mode
}

set setup_margin $::env(IQR_ECO_SETUP_MARGIN)
set hold_margin $::env(IQR_ECO_HOLD_MARGIN)
set hold_guard $::env(IQR_ECO_HOLD_GUARD)
set slew_margin $::env(IQR_ECO_SLEW_MARGIN)
set buffer $::env(IQR_ECO_BUFFER)
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

proc failing_paths {side corner margin} {
  find_timing_paths -path_delay $side -corner $corner -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1
}

proc by_slack {a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}

# A search frees the path ends of the one before, so each is read before the next search.
proc report_slack {label sides} {
  foreach {side corner} $sides {
    set worst [lindex [lsort -command by_slack [find_timing_paths -path_delay $side \
      -corner $corner -group_path_count 1 -endpoint_path_count 1]] 0]
    if {$worst eq ""} {
      error "eco: $label, $::mode $side $corner: no timing path found"
    }
    set worst_slack [get_property $worst slack]
    set worst_end [get_full_name [get_property $worst endpoint]]
    set paths [lsort -command by_slack [failing_paths $side $corner 0]]
    puts [format "eco: %s, %s %s %s: worst %.2f ps at %s, %d endpoints below zero" $label \
      $::mode [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst_slack $worst_end \
      [llength $paths]]
    foreach path [lrange $paths 1 4] {
      puts [format "eco:   %.2f ps at %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

proc report_electrical {label} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "eco: $label, $slews slew and $caps capacitance violations"
  if {$slews + $caps} {
    report_check_types -max_slew -max_capacitance -violators
  } else {
    report_check_types -max_slew -max_capacitance
  }
}

# Inputs that reach a cell other than a buffer or a delay cell. Clock ports lead to the tree's own
# buffers. Top-15's hold repair had put delay cells (HB*) straight behind 126 lane inputs, which
# count as buffers at sign-off; matching BUF* alone gave each of them a needless buffer, and the
# router a pass over every tile.
proc unbuffered_inputs {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]]
          && ![string match HB* [$master getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

proc report_all {label} {
  read_mode func
  report_slack $label [list max $::slow min $::slow max $::fast min $::fast]
  report_electrical $label
  read_mode shift
  report_slack $label [list min $::slow min $::fast]
  set ports [lmap bterm [unbuffered_inputs] {$bterm getName}]
  puts "eco: $label, [llength $ports] inputs with no buffer: $ports"
}

report_all before
step_done "reading and timing"

# Placement and wiring as they stand, to find what the edits change
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental

# New and changed nets get placement estimates, and the others keep the SPEF.
est::set_parasitics_src placement

# Clock leaf buffers far from their sinks. A leaf net whose sink slew at the slow corner passes
# IQR_ECO_CLOCK_SLEW has its buffer moved the fraction IQR_ECO_CLOCK_MOVE of the way to the middle
# of its sinks, and legalised there with the new cells. Top-29's tree left a leaf of carrier buffer 7 below its SRAM pair, 28 to 42 um
# from its sinks in the channel between the macros, at 63 ps (sign-off allows 60 ps at TT).
proc far_clock_buffers {limit} {
  set worst {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set name [$net getName]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
      dict set worst $name $slew
    }
  }
  return $worst
}

# The SPEF keeps a moved buffer's old leaf wire, which made the repairs below read a hold path
# between two moved leaves of top-29 at +8.7 ps where sign-off read -1.0 ps once routed. The
# leaf nets are estimated again after the move, which reads -9.3 ps there. est's single-net
# estimate needs the estimator set up by one full estimate, and the SPEF is then read again.
# The buffer's input net keeps its SPEF, since a placement estimate of the root net moves every
# leaf's arrival.
if {[info exists ::env(IQR_ECO_CLOCK_SLEW)]} {
  read_mode func
  set far_leaves [far_clock_buffers $::env(IQR_ECO_CLOCK_SLEW)]
  if {[dict size $far_leaves]} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/eco_in.spef
    }
  }
  set moved_leaves {}
  dict for {name slew} $far_leaves {
    set net [$block findNet $name]
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set box [$iterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts [format "eco: clock slew %.1f ps on %s, no buffer drives it, left" $slew $name]
      continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$driver getLocation] old_x old_y
    set x [expr {round($old_x + $::env(IQR_ECO_CLOCK_MOVE) * ($x - $old_x))}]
    set y [expr {round($old_y + $::env(IQR_ECO_CLOCK_MOVE) * ($y - $old_y))}]
    $driver setLocation $x $y
    puts [format "eco: clock slew %.1f ps on %s, %s moved from (%.2f, %.2f) to (%.2f, %.2f) um" \
      $slew $name [$driver getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend moved_leaves $name
  }
  foreach name $moved_leaves {
    est::estimate_parasitic_net [get_nets $name]
  }
  if {[llength $moved_leaves]} {
    report_all "leaves moved"
  }
  step_done "clock leaf buffers"
}

# Input buffers, beside the port. A new net must not share its buffer's name, or the SPEF read
# back loses its nodes.
foreach bterm [unbuffered_inputs] {
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_input -net_name eco_input_net
  puts "eco: buffer at input [$bterm getName]"
}
step_done "port buffers"

# Slew and capacitance, only where a limit is broken: with nothing broken, repair_design still
# split nets within its margin of a limit with wire buffers, each a net more for the router.
proc repair_electrical {} {
  set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$broken} {
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
  }
  puts "eco: $broken slew and capacitance violations[expr {$broken ? ", repair_design run" : ", repair_design not run"}]"
}
read_mode func
repair_electrical
step_done "repair_design"

# Setup at the slow corner, by sizing and threshold voltage only. A load split on the pop
# enable looked clean on estimates, and once routed it missed by 5 ps at 11 endpoints.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning
step_done "repair_timing -setup"

# Hold: a buffer at each failing endpoint, in either mode and at either corner, where the
# endpoint's setup slack in the functional mode leaves room for it. A BUFx2 and its wire cost
# about 25 ps at the slow corner.
proc hold_endpoints {margin} {
  set endpoints {}
  foreach corner [list $::slow $::fast] {
    foreach path [failing_paths min $corner $margin] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $endpoints $name] || [dict get $endpoints $name] > $slack} {
        dict set endpoints $name $slack
      }
    }
  }
  return $endpoints
}

# An endpoint whose own setup slack leaves no room for a buffer can still take one on the short
# branch of its hold path, where that branch joins the long one. Top-31's output stage of carrier
# buffer 3 read -10 ps of hold at FF from car_ready[3] through an OR2 straight into the D pin's
# OA21, while the setup path took a buffer and a NAND2 more into the same OA21 (+25.6 ps at SS).
# The path is walked back from the endpoint to the first cell input whose own setup slack has the
# room. Both corners are searched, as in hold_endpoints. The top's session sets
# IQR_ECO_HOLD_BRANCH; the link's does without.
proc hold_branch {endpoint} {
  set worst_slack ""
  set worst_pins {}
  foreach corner [list $::slow $::fast] {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    }
  }
  foreach name [lreverse [lrange $worst_pins 0 end-1]] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup >= $::hold_guard + 25} {
      return $pin
    }
  }
  return ""
}

set hold_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set endpoints {}
  set branched {}
  foreach mode {shift func} {
    read_mode $mode
    foreach {name slack} [hold_endpoints $hold_margin] {
      if {![dict exists $endpoints $name] || [dict get $endpoints $name] > $slack} {
        dict set endpoints $name $slack
      }
    }
  }
  set added 0
  foreach {name slack} $endpoints {
    # Output ports are judged in the functional mode alone. With both corners in one session,
    # shift mode's hold budget on them comes out about 12 ps tighter than sign-off's, which
    # equals the functional mode's. Where the top's session allows branches, a port's buffer goes
    # on its path ahead of the port.
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      set path [lindex [find_timing_paths -path_delay min -corner $fast -to $port \
        -group_path_count 1 -endpoint_path_count 1] 0]
      set func_slack [expr {$path eq "" ? "" : [get_property $path slack]}]
      if {![info exists ::env(IQR_ECO_HOLD_BRANCH)] || $func_slack eq ""
          || $func_slack >= $hold_margin} {
        puts [format "eco: hold %.2f ps at port %s left, %s ps in the functional mode" $slack \
          $name $func_slack]
        continue
      }
      set branch [hold_branch $port]
      if {$branch eq "" || [dict exists $branched [get_full_name $branch]]} {
        puts [format "eco: hold %.2f ps at port %s left, no branch with setup room" $func_slack $name]
        continue
      }
      dict set branched [get_full_name $branch] 1
      set pin $branch
      set slack $func_slack
      puts [format "eco: hold %.2f ps at port %s, buffer on its path at %s" $slack $name \
        [get_full_name $branch]]
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $hold_guard + 25} {
      set branch [expr {[info exists ::env(IQR_ECO_HOLD_BRANCH)] ? [hold_branch $pin] : ""}]
      if {$branch ne "" && [dict exists $branched [get_full_name $branch]]} {
        continue
      }
      if {$branch eq ""} {
        puts [format "eco: hold %.2f ps at %s left, setup slack %s ps" $slack $name $setup]
        continue
      }
      puts [format "eco: hold %.2f ps at %s, setup slack %.2f ps there, buffer on the branch at %s" \
        $slack $name $setup [get_full_name $branch]]
      dict set branched [get_full_name $branch] 1
      set pin $branch
      set setup [get_property $pin slack_max]
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    insert_buffer -load_pins $pin -buffer_cell $buffer -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    puts [format "eco: hold %.2f ps at %s, setup slack %.2f ps, buffer added" $slack $name $setup]
    incr added
  }
  incr hold_buffers $added
  puts "eco: hold round $round, $added buffers"
  if {!$added} {
    break
  }
  # The new nets have placement estimates, which may break a limit.
  repair_electrical
}
step_done "hold buffers"

report_all estimated

# Legalise only the new and changed cells
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lrange [dict get $cells_before $name] 0 1] eq [list [[$inst getMaster] getName] \
        [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_cells $name
    set kind [expr {![dict exists $cells_before $name] ? "new" : [lindex [dict get \
      $cells_before $name] 0] ne [[$inst getMaster] getName] ? "resized" : "moved"}]
    puts "eco: $kind $name [[$inst getMaster] getName]"
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco: [llength $changed_cells] new, resized or moved cells legalised"
step_done "detailed_placement"

# Nets to route again: new ones, those whose pins changed, and those of any cell that moved or
# changed master
lassign [snapshot] cells_after nets_after
set moved {}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
    dict set moved $name 1
  }
}
set reroute {}
dict for {name pins} $nets_after {
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$touched} {
    foreach pin $pins {
      set cell [file dirname $pin]
      if {[dict exists $moved $cell]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    lappend reroute $name
  }
}
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: [dict size $moved] cells new, resized or moved, [llength $reroute] nets changed,\
  $unrouted nets without wires"
# Nothing to route: the swap session's database stands, and the router is not started, since its
# first passes take most of a full route's time even then.
if {![dict size $moved] && ![llength $reroute]} {
  file copy -force $::env(RESULTS_DIR)/eco_swap.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco: no cell or net changed; eco_swap.odb is the result, detailed route not run"
  exit 0
}
# Pin access again, as the flow's global route stage does before routing: the database keeps the
# base route's access points, which no longer fit moved, resized or new cells. Without it, top-24's
# and top-25's sessions read 462 and 571 markers in the router's first iteration and ended with
# clock wires untapered at their pins (422 Metal Spacing markers on top-24); with it, top-25's
# read 11,473, as a fresh route does, and ended with none (3,026 s at 6 threads).
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
step_done "pin_access"
global_route -end_incremental
step_done "global_route -end_incremental"

# Wires of unchanged nets, to count afterwards how many the router left alone
proc wire_signature {wire} {
  set entries {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend entries [$wire getOpcode $i] [$wire getData $i]
  }
  zlib crc32 [join $entries]
}

set wires_before {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set wires_before [$net getName] [wire_signature $wire]
  }
}

# Detailed route with the flow's own settings. Its first passes take every net's guide and
# rework every tile, unchanged nets starting from their present wires, so the run takes most of
# a full route's time. Extraction in this session before it rewrites every wire, and then left
# over 300,000 violations at 20% of the first pass.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The router can stop with DRT-1231, a pin without an access point, on a net that the edits did
# not touch (top-15's clean run: a FIFO register's D pin, after 126 new input buffers). Such a
# net's wires are destroyed too, and the router runs again, at most twice in all.
proc route_attempt {arguments} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1 {*}$arguments
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  if {$message ne "DRT-1231"} {
    error "eco: detailed route stopped: $message"
  }
  set pins [lsort -unique [lmap {match pin} \
    [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]]
  if {![llength $pins]} {
    error "eco: DRT-1231 without a pin named in the router's log"
  }
  return $pins
}

proc pin_net {name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set slash [string last / $candidate]
    set inst [$::block findInst [string range $candidate 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  error "eco: router named pin $name, which is not in the database"
}

for {set attempt 1} {1} {incr attempt} {
  set pins [route_attempt $arguments]
  if {![llength $pins]} {
    break
  }
  # Top-16's session stopped so on two untouched nets in turn, each about 15 minutes in, and was
  # stopped by hand in its third attempt. After the second stop the swap session's database,
  # whose wires are all in place, is the result, and this session's changes are dropped.
  if {$attempt == 2} {
    puts "eco: detailed route stopped with DRT-1231 twice, last on [join $pins {, }];\
      this session's [llength $changed_cells] new or resized cells are dropped, and eco_swap.odb is the result"
    file copy -force $::env(RESULTS_DIR)/eco_swap.odb $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit 0
  }
  foreach pin $pins {
    set net [pin_net $pin]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend reroute [$net getName]
      puts "eco: DRT-1231 at $pin, wires of [$net getName] destroyed, routing again"
    }
  }
}
set violations [drt::detailed_route_num_drvs]
puts "eco: detailed route ended with $violations violations"
step_done "detailed_route"
# Top-24's session ended with 422 Metal Spacing markers on M1 and M2, clock nets against the
# rails beside their pins, which the router had from its first iteration on and kept through
# all 64; the base route of the same wires had none. The swap session's database, whose wires
# are the base route's, is then the result, as after two DRT-1231 stops, and the failed
# database stays for inspection.
if {$violations} {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_route-failed.odb
  puts "eco: $violations routing violations remain (6_eco_route_drc.rpt, 6_eco_route-failed.odb);\
    this session's [llength $changed_cells] new or resized cells are dropped, and eco_swap.odb is the result"
  file copy -force $::env(RESULTS_DIR)/eco_swap.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit 0
}

set kept 0
dict for {name signature} $wires_before {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && [wire_signature $wire] == $signature} {
    incr kept
  }
}
puts "eco: $kept of [dict size $wires_before] unchanged nets kept their wires"
check_antennas

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
step_done "fill and write"

# Timing on the new wires. Extraction comes after the database is written, since it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_route.spef
}
report_all after
step_done "extraction and timing"
puts "eco: $hold_buffers hold buffers, [llength $changed_cells] new or resized cells,\
  $unrouted nets routed again, [expr {[clock seconds] - $clock_start}] s in all"
