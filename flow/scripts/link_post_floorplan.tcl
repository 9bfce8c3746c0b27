# Floorplan hook: constraint check, then the scan flop swap

source $::env(IQR_SCRIPTS)/checks.tcl
check_constraints_match $::env(IQR_SDC)

# Scan flops
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage. Both have D, CLK and
# QN, and SDFH drives QN with the inverse of the selected input, so the function is unchanged.
# SE goes to scan_en now, and SI is stitched by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF.*Q}]]
puts "scan: $swapped flops swapped to SDFH, $left other flops left (reset synchronizers)"
