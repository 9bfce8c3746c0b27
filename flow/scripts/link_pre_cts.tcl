# Clock tree hook, before the tree: estimate clock wires on M5 (19 ohm/um) rather than the
# platform's 51 ohm/um, so that the builder does not over-buffer the trunk.
set_wire_rc -clock -layer M5
