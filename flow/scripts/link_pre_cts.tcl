# Clock tree hook, before the tree

source $::env(IQR_SCRIPTS)/clock_tree.tcl

# Clock wires are estimated on M5 (19 ohm/um) rather than at the platform's 51 ohm/um, so
# that the builder does not over-buffer the trunk.
set_wire_rc -clock -layer M5

# Every gated branch runs through a clock gate, and the builder pads the free branches to
# match, so the gates go to SLVT to shorten the whole tree.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set master [get_property $gate ref_name]
  if {[regsub {_[RL]$} $master _SL faster]} {
    replace_cell $gate $faster
  }
}

detach_macro_clocks
