# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL AND MESH GRID
# Rails and M5/M6 straps feed the cells in the channels. M7 runs over the
# channels and the slices and drops onto the slices' M6 supply pins; the hub
# owns M7 over its outline, so the M7 straps stop at its obstruction and the
# M8 straps drop onto the hub's own M7 supply pins. M8 and M9 form the mesh
# that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
# M8 at four times M9's density. With each partition's own power on its pins, M8 at
# 21.6 um left 2.1% of static drop against the top's 2%. The hub's M7 supply pins run the
# hub's whole height, and sign-off draws each pin's share of the hub's current at its
# middle, so at 10.8 um the M7 between two M8 straps of a net left 4.7%.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's own V6 cuts stand closer than the deck allows
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# and its V8 arrays break the GDS wire rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION SUPPLY PINS
# The channel straps stop 0.4 um short of the partitions: ending at the edge,
# M6 straps in V1 and V2 shorted or stood too close to the hub's M6 pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {pme_slice} \
  -halo {0.4 0.4 0.4 0.4}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name hub -voltage_domains CORE -macro -cells {pme_hub} \
  -halo {0.4 0.4 0.4 0.4}
add_pdn_connect -grid hub -layers {M7 M8}
