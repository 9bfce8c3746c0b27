# Scan chains traced through a netlist, from each scan_in port to its scan_out port (OpenSTA)
#
# Environment: SCAN_TOP (iqr_link or iqr_top), SCAN_NETLISTS (the netlists, the link's last),
# SCAN_CHAINS (the include file written for the bench) and FLOW_HOME.
# A chain runs from a scan_in port through buffers and inverters to the SI pin of a scan
# flop, from its QN on to the next SI, and so on until it reaches a scan_out port. Every
# flop on it must be clocked from the same clock port.

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $library/asap7sc7p5t_$name
  }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram7_128x64.lib
foreach netlist [lreverse $::env(SCAN_NETLISTS)] {
  read_verilog $netlist
}
link_design $::env(SCAN_TOP)

proc fail {message} {
  puts "trace: FAIL $message"
  exit 1
}

proc driver_vertex {pin} {
  return [lindex [$pin vertices] end]
}

# The loads that a driver pin reaches over wires, through buffers and inverters, as
# {pin inversions} pairs. Other loads are the flop's functional fanout and are left out.
proc chain_loads {pin} {
  set found {}
  set frontier [list [list $pin 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry driver inversions
    set edges [[driver_vertex $driver] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} {
        continue
      }
      set load [$edge to_pin]
      if {[$load is_top_level_port]} {
        if {[string match "scan_out*" [get_full_name $load]]} {
          lappend found [list $load $inversions]
        }
        continue
      }
      set instance [$load instance]
      set cell [$instance liberty_cell]
      if {$cell eq "NULL"} {
        continue
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set output [$instance find_pin [expr {[$instance find_pin Y] ne "NULL" ? "Y" : "Z"}]]
        lappend frontier [list $output [expr {$inversions + [get_property $cell is_inverter]}]]
      } elseif {[$load port_name] eq "SI" && [$instance find_pin SE] ne "NULL"} {
        lappend found [list $load $inversions]
      }
    }
    $edges finish
  }
  return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
array set clock_of_driver {}
proc clock_port {pin} {
  global clock_of_driver
  set visited {}
  while {1} {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set driver ""
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        set driver [$edge from_pin]
      }
    }
    $edges finish
    if {$driver eq ""} {
      return ""
    }
    set name [get_full_name $driver]
    if {[info exists clock_of_driver($name)]} {
      set port $clock_of_driver($name)
      break
    }
    lappend visited $name
    if {[$driver is_top_level_port]} {
      set port $name
      break
    }
    set instance [$driver instance]
    set pin [$instance find_pin CLK]
    if {$pin eq "NULL"} {
      set pin [$instance find_pin A]
    }
    if {$pin eq "NULL"} {
      set port ""
      break
    }
  }
  foreach name $visited {
    set clock_of_driver($name) $port
  }
  return $port
}

set ports [lmap port [get_ports scan_in*] {get_full_name $port}]
set count [llength $ports]
set lengths {}
set inverting {}
set clocks {}
puts "chain  flops  clock     polarity   first flop"
for {set chain 0} {$chain < $count} {incr chain} {
  set pin [sta::get_port_pin [get_ports "scan_in\[$chain\]"]]
  set flops 0
  set inversions 0
  set clock ""
  set first ""
  set seen {}
  while {1} {
    set loads [chain_loads $pin]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {get_full_name [lindex $load 0]}]
      fail "chain $chain: after $flops flops [get_full_name $pin] reaches [llength $loads] chain loads ($names)"
    }
    lassign [lindex $loads 0] load load_inversions
    incr inversions $load_inversions
    if {[$load is_top_level_port]} {
      if {[get_full_name $load] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [get_full_name $load]"
      }
      break
    }
    set instance [$load instance]
    set name [get_full_name $instance]
    if {[dict exists $seen $name]} {
      fail "chain $chain: loop at $name"
    }
    dict set seen $name 1
    if {$first eq ""} {
      set first $name
    }
    set flop_clock [clock_port [$instance find_pin CLK]]
    if {$clock eq ""} {
      set clock $flop_clock
    } elseif {$flop_clock ne $clock} {
      fail "chain $chain: $name is clocked from '$flop_clock', the chain from '$clock'"
    }
    incr flops
    if {[$instance find_pin QN] ne "NULL"} {
      set pin [$instance find_pin QN]
      incr inversions
    } else {
      set pin [$instance find_pin Q]
    }
  }
  if {$flops == 0 || $clock eq ""} {
    fail "chain $chain holds no clocked flop"
  }
  set polarity [expr {$inversions % 2 ? "inverting" : "true"}]
  puts [format "%5d  %5d  %-8s  %-9s  %s" $chain $flops $clock $polarity $first]
  lappend lengths $flops
  lappend inverting [expr {$inversions % 2}]
  lappend clocks [expr {$clock eq "ring_clk"}]
}

set include [open $::env(SCAN_CHAINS) w]
puts $include "// Written by tests/scan/trace_chains.tcl from [join $::env(SCAN_NETLISTS) {, }]"
puts $include "localparam int CHAINS = $count;"
puts $include "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverting {, }]};"
puts $include "localparam bit CHAIN_ON_RING_CLK \[CHAINS\] = '{[join $clocks {, }]};"
close $include
puts "trace: $count chains"
