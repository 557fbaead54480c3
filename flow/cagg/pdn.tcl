# cagg power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the M7 supply pins
# M5 feeds the rails in the channels and strips, M6 crosses the partitions'
# M5 supply pins, and M7 carries the block's own supply pins. The M5 pairs
# stand 4.32 um apart, twice the partition's pitch: each carries a via stack
# from M2, whose M3 and M4 pads the top's long wires ran against (31% of
# cagg-18's router markers after two iterations). With every second pair
# taken out of cagg-14's grid, the router's first iteration left 57,971
# markers against 70,583 (cagg-20). The M6 to M7
# vias are spread to a 78 nm cut pitch, since pdngen's default array breaks
# the V6 spacing rule. Over the queue SRAMs the M6 straps are cut back after
# the grid is built (band_straps.tcl, the stage's POST_PDN_TCL), to leave M6
# to the queue band's east-west signals.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Partitions: the top's M6 lands on their M5 straps
define_pdn_grid -name partitions -macro -cells cagg_port -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs: the M5 straps cross their M4 supply bars
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_2048x39 fakeram7_64x256} \
  -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
