# Rustaq-RC power grid (ORFS PDN_TCL)

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 rails and M2 followpins, M5 and M6 straps over the core (the macro grid below replaces
# them over the SRAMs), then M7 to M9 up to the bump layer. The block pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs every 5.4 um, so that two of each rail cross every two-port SRAM and its current
# need not run sideways on M6 to a single strap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0

# M8 and M9 carry no signals, so their straps are dense. M9 is thin (0.4 ohm a square), and
# with pairs every 20 um the spread from each bump on M8 and M9 alone cost about 20 mV
# (run r09, 8.5% at worst). Pairs every 5 um give the mesh a quarter of that resistance.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 5.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the via spacing rules, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# A two-port SRAM draws about 12 mA at full load. Over the core's M5 straps alone it reached
# M6 through five crossings, and those vias cost 12 mV. Dense M5 and M6 straps over each
# macro give it over 80.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
