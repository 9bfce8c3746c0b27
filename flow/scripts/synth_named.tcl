# ORFS synthesis with flip-flops named again just before mapping
# ORFS names flip-flops after their outputs, but the opt that follows replaces some of them with
# unnamed cells.
yosys -import
rename dfflibmap orfs_dfflibmap
proc dfflibmap {args} {
  renames -wire {t:$_*DFF*}
  orfs_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
