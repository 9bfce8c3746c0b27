# Global placement hook
# The timing-driven placer's rebuffering stops on the scan enable, which fans out to every scan
# flop (RSZ-2008, wire step options empty). The net is held out of it here and gets a tree of
# its own after global placement (post_global_place.tcl).
set_dont_touch [get_nets scan_en]
