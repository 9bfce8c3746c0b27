# Global placement hooks
# The timing-driven placer's rebuffering stops on the scan enable, which fans out to every scan
# flop (RSZ-2008, wire step options empty). The net is held out of it here and buffered by
# repair_design after global placement.
set_dont_touch [get_nets scan_en]
