# Stage summary for the run record: slack at both corners, hold buffers and SLVT share

proc report_stage_summary {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "summary %s: %s %s WNS %.1f ps TNS %.1f ps" $stage $corner $check $worst $total]
    }
  }

  # Hold buffers are named hold* by the resizer. Taps, fill and macros aside.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set slvt 0
  set hold_buffers 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $size}]
    }
  }
  puts [format "summary %s: %d cells, %.1f um2, SLVT %.1f%%, %d hold buffers (%.1f%% of cell area)" \
    $stage $cells $area [expr {100.0 * $slvt / $cells}] $hold_buffers [expr {100.0 * $hold_area / $area}]]
}
