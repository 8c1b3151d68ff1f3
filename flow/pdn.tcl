# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_mem$} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_mem$} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_mem$} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal5 runs along the rails, and a metal5 strap would block the stacked vias
# of every rail beneath it, so metal5 straps are kept to the macros.
define_pdn_grid -name core_grid -voltage_domains CORE
# The ring's bands are 10 um wide. Beside a TopMetal2 line wider than 5 um over a
# run of more than 50 um the kit's rule TM2.bR wants 5 um of space, so the
# TopMetal2 bands (north and south) are 5 um apart. TopMetal1 has no such rule,
# and its bands (east and west) stay 4 um apart.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {4.0 5.0} \
  -core_offsets 20.0 -connect_to_pads -starts_with GROUND
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macro grids stop 5 um short of the 10 um halos, so that the core straps still
# cross the first rail beside each macro.

# upright macros, metal4 supply pins crossed by metal5
define_pdn_grid -macro -default -name sram_grid -orient {R0 MX MY R180} -halo {5 5 5 5} \
  -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 30.24 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# A turned macro has its metal4 supply pins across, parallel to metal5, so
# topmetal1 straps cross them instead.
define_pdn_grid -macro -default -name sram_turned_grid -orient {R90 R270 MXR90 MYR90} -halo {5 5 5 5} \
  -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid sram_turned_grid -layer TopMetal1 -width 2.2 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram_turned_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned_grid -layers {TopMetal1 TopMetal2}
