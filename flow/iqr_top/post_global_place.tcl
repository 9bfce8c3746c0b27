# Global placement hook: scan chains, the scan enable tree, then the constraint check

source $::env(IQR_SCRIPTS)/checks.tcl
source $::env(IQR_SCRIPTS)/scan_stitch.tcl
source $::env(IQR_TOP_SCRIPTS)/scan_enable_tree.tcl
set block [ord::get_db_block]

# Chains 0 to 15 belong to the links; the top stitches its own clk flops into chains 16 to 18
# and its ring_clk flops into chain 19.
set chains {clk {16 17 18} ring_clk 19}
scan_stitch $chains scan_in scan_out $::env(REPORTS_DIR)/scan_chains.rpt
scan_stitch::check $chains

# The chains reach their scan inputs after buffer_ports has run, so a scan input that feeds the
# top's own flops directly gets its buffer here, beside the port.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isBlock]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads] || ([llength $loads] == 1 &&
      [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  set name "scan_input_[regsub -all {\W+} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: [$bterm getName] buffered by $name"
}

# scan_en was held out of timing-driven placement (pre_global_place.tcl) and now gets its tree.
unset_dont_touch [get_nets scan_en]
scan_enable_tree scan_en

# Each carrier buffer's pop register goes onto the gate that drives it, next to the car_ready
# logic: car_ready arrives 685 ps into the cycle, while the register's output has a whole cycle
# to reach the scheduler at the centre. Global placement puts it near the scheduler.
foreach inst [$block getInsts] {
  if {![string match {*u_carbuf/pop$*} [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
    }
  }
}

# Each carrier's switch registers are pulled back to within 15 um of their clock gate, which
# global placement leaves beside the row registers. It can stretch a carrier's 64 registers
# toward its carrier buffer, carrier 7's over 188 um in one run, and their gate's tree then
# comes out some 40 ps after every other group, which the padding follows.
set reach [expr {15 * $dbu}]
foreach inst [$block getInsts] {
  if {![regexp {^u_xbar/g_switch\\\[([0-7])\\\]\.word} [$inst getName] -> carrier]} {
    continue
  }
  set gate [$block findInst "u_xbar/g_switch\\\[$carrier\\\].u_switch_gate/u_icg"]
  lassign [$gate getLocation] gate_x gate_y
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, $gate_x - $reach), $gate_x + $reach)}]
  set y [expr {min(max($y, $gate_y - $reach), $gate_y + $reach)}]
  $inst setLocation $x $y
}

# The detailed placer takes a partial (max density) blockage for a full one, so the half-density
# pin strips, which only steer global placement, are removed here.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

check_constrained $::env(REPORTS_DIR)/check_setup.rpt
