# Detailed placement hook: legality, supplies, SLVT share and the placed timing

source $::env(IQR_SCRIPTS)/checks.tcl
set block [ord::get_db_block]

set violations [check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement_violations.rpt]
if {$violations > 0} {
  error "placement: $violations violations, see 3_placement_violations.rpt"
}
check_macros_legal $block
global_connect
check_supplies $block

# SLVT share, at most 28% of the placed cells (taps aside)
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > 28.0} {
  error "placement: SLVT is [format %.1f $share]% of $cells cells, above 28%"
}
puts "placement: $cells cells, SLVT [format %.1f $share]%"

# Placed timing with ideal clocks, scan flops, derates and uncertainty
estimate_parasitics -placement
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
file delete $timing
report_worst_slack -max >> $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -format end >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $timing
puts "placement: clean, timing in [file tail $timing]"
