# Flat design of the top and its four links for the own timing checks (OpenSTA)

set root [file normalize [file join [file dirname [info script]] ..]]
set links {u_link0 u_link1 u_link2 u_link3}

# A file named by an environment variable, {corner} standing for SS or FF. The sourcing
# script defines fail.
proc input_file {name {corner ""}} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  set path [string map [list "{corner}" $corner] $::env($name)]
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name: no file $path"
  }
  return $path
}

# The kit's clock gates give the GCLK arcs a when condition, and OpenSTA then passes no rising
# edge once ENA or SE is held at 1, as SE is in shift mode. We read a copy of each SEQ library
# without that condition, as signoff's timing does, written to the scratch folder.
proc ungated_copy {path scratch} {
  set condition {when : "(ENA) + (!ENA * SE)";}
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regsub -all "***=$condition" $text "" text]
  if {$count == 0} {
    fail "[file tail $path]: no clock gate condition to remove"
  }
  file mkdir $scratch
  set copy $scratch/[file tail $path]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

proc read_libraries {corner scratch} {
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib] {
      set path $library/asap7sc7p5t_$name
      if {![file readable $path]} {
        fail "no cell library asap7sc7p5t_$name"
      }
      if {[string match SEQ_* $name]} {
        set path [ungated_copy $path $scratch]
      }
      read_liberty $path
    }
  }
  # The SRAMs have a typical view only, which the SDC derates.
  read_liberty $library/fakeram_256x64.lib
  read_liberty $library/fakeram7_128x64.lib
}

# Parasitics of the top, then of each link under its instance
proc read_flat_parasitics {corner} {
  read_spef [input_file FLAT_TOP_SPEF $corner]
  foreach link $::links {
    read_spef -path $link [input_file FLAT_LINK_SPEF $corner]
  }
}

# The port budgets' reference register of each clock, as the top's own sign-off run chose it at
# this corner and mode (its effective SDC under FLAT_TOP_TIMING): the register nearest the mean
# of the top's registers, where a flat run would take the mean over the links' registers too.
proc level_reference_pins {corner mode} {
  set path [input_file FLAT_TOP_TIMING]/$mode/$corner/effective.sdc
  if {![file readable $path]} {
    fail "no effective SDC of the top's sign-off run at $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pins {}
  foreach clock {clk ring_clk} {
    set pattern [string map [list CLOCK $clock] \
      {-clock \[get_clocks \{CLOCK\}\] [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]}]
    set found [regexp -all -inline -- $pattern $text]
    set names [lsort -unique [lmap {match name} $found {set name}]]
    if {[llength $names] != 1} {
      fail "$path: [llength $names] reference registers for $clock, expected one"
    }
    dict set pins $clock [lindex $names 0]
    puts "port budgets of $clock from [lindex $names 0], as the top's sign-off run at $corner $mode"
  }
  return $pins
}

proc load_flat {corner mode scratch {constraints ""}} {
  if {$constraints eq ""} {
    set constraints $::root/constraints
  }
  read_libraries $corner $scratch

  read_verilog [input_file FLAT_LINK_NETLIST]
  read_verilog [input_file FLAT_TOP_NETLIST]
  if {[catch {link_design iqr_top} message]} {
    fail "link_design: $message"
  }
  foreach link $::links {
    set instance [get_cells -quiet $link]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "iqr_link"} {
      fail "the top netlist has no iqr_link instance $link"
    }
  }

  if {[catch {read_flat_parasitics $corner} message]} {
    fail "read_spef: $message"
  }

  # The SDC sets the port loads, which take effect once the SPEF is read again. Its corner
  # dependent figures (the DFE's hold offset) take the corner from SIGNOFF_CORNER.
  set ::clock_tree_built 1
  set ::SIGNOFF_CORNER $corner
  set ::iqr_reference_pins [level_reference_pins $corner $mode]
  if {[catch {uplevel #0 [list source $constraints/iqr_top_$mode.sdc]} message]} {
    fail "iqr_top_$mode.sdc: $message"
  }
  set_propagated_clock [all_clocks]
  # Timing is found once before the SPEF is read again: read twice with no timing between, the
  # link's parasitics added up (a 64-load net of u_link0 read 69 fF in place of 51.5, and its
  # path -224.9 ps in place of +17.7). The SDC's own search for the mean register used to do
  # this, until the reference registers came from the level's run.
  find_timing
  if {[catch {read_flat_parasitics $corner} message]} {
    fail "read_spef: $message"
  }
}

# Every driver that has a load must be annotated, fully.
proc check_annotation {report_file} {
  report_parasitic_annotation -report_unannotated > $report_file
  set channel [open $report_file]
  set annotation [split [read $channel] "\n"]
  close $channel
  set headers 0
  set listed 0
  set unannotated {}
  foreach line $annotation {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
      incr headers
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {![string match " *" $line]} {
      fail "annotation report line not understood: $line"
    }
    incr listed
    if {[llength [get_ports -quiet $name]]} {
      set pin [sta::get_port_pin [get_ports $name]]
    } else {
      set pin [get_pins -quiet $name]
    }
    if {[llength $pin] != 1} {
      fail "unannotated driver $name not found"
    }
    set vertex [lindex [$pin vertices] end]
    if {$vertex eq ""} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        lappend unannotated $name
        break
      }
    }
    $edges finish
  }
  if {$headers != 2} {
    fail "annotation report not understood"
  }
  puts "$listed drivers without full parasitics, [llength $unannotated] of them with loads"
  if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers without full parasitics, such as [lindex $unannotated 0]"
  }
}

# Every register and SRAM clock pin must see a clock, or its paths go untimed.
proc check_clocked {} {
  set unclocked {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins without a clock, such as [lindex $unclocked 0]"
  }
}
