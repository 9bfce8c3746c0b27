# Link power grid: M1 and M2 rails, M5 and M6 straps over the whole core, SRAMs included.
# The M6 straps are the link's power pins, which the top's M7 straps join.

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name link -voltage_domains CORE -pins M6
add_pdn_stripe -grid link -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid link -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid link -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid link -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid link -layers {M1 M2}
add_pdn_connect -grid link -layers {M2 M5}
add_pdn_connect -grid link -layers {M5 M6}

# SRAMs: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX MY R180} \
  -halo {1.0 1.0 1.0 1.0} -cells {fakeram_256x64 fakeram7_128x64}
add_pdn_connect -grid sram -layers {M4 M5}
