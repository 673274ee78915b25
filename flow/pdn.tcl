# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M8 and M9 mesh is the block's supply pins; M5 and M6 spread it over cells and macros alike
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# each SRAM draws its current through the M5 straps that cross its M4 pins, so M5 is twice as
# dense and nearly twice as wide as the stock grid's; with 0.12 um at 5.4 um the address-tag
# macros dropped 30 mV, most of it along M5
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7

# pdngen stacks no vias from M6 straight to M8, so narrow M7 straps under the M9 ones
# carry the current between the mesh and the lower grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
# each cut on M3 gets its own pad of the cut's width, because one pad across the strap broke
# V2.M3.AUX.2 at every cut of every stack
add_pdn_connect -grid core -layers {M2 M5} -split_cuts {M3 0.072}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the V6 and V8 spacing rules, so the cuts are spread out
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# every SRAM brings horizontal M4 supply pins, which the M5 straps above cross
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fake.*} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}
