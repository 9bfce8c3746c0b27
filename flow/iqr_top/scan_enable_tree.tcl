# Buffer tree for scan_en, built right after global placement
# The enable is timed at the clk period like any input (iqr_top.sdc), so it needs a balanced
# tree rather than the chains that repair_design grows on a net of 4,900 loads. The top's own
# loads get a clustered tree (buffer_tree.tcl) whose root a buffer at the port drives. The
# links' scan_en pins must arrive earlier than the top's flops, so each gets one buffer of its
# own halfway from the root.

source $::env(IQR_TOP_SCRIPTS)/buffer_tree.tcl

proc scan_enable_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]

  set loads {}
  set link_pins {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend link_pins [buffer_tree::item $iterm]
    } else {
      lappend loads [buffer_tree::item $iterm]
    }
  }

  # 16 loads a leaf, 6 buffers a buffer above
  set root [buffer_tree scan_en_tree $loads {16 6} \
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
  lassign $root root_x root_y

  # Port buffer beside the pin
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set port_input [lindex [buffer_tree::drive BUFx16f_ASAP7_75t_L scan_en_port \
    [list [list $port_x $port_y [lindex $root 2]]]] 2]
  $port_input connect $port_net
  set root_net [[[[lindex $root 2] getInst] findITerm Y] getNet]

  # Link pins; each pin stands at the midpoint here, so that its buffer is placed there.
  foreach item $link_pins {
    lassign $item x y pin
    set midpoint [list [expr {($x + $root_x) / 2}] [expr {($y + $root_y) / 2}] $pin]
    set input [lindex [buffer_tree::drive BUFx12f_ASAP7_75t_L "scan_en_[[$pin getInst] getName]" \
      [list $midpoint]] 2]
    $input connect $root_net
  }
  puts "scan_en tree: one buffer to each of [llength $link_pins] link pins"
}
