# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 in the channels, M5 and M6 straps over the channels and the map, and M7
# straps over everything but the notch. The M7 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Sign-off takes each partition's whole current at one point of each supply net, at
# x = 143.9 um in every lane and 73.5 um east of the crossbar's west edge. A net dropped 6.4 mV
# there when its M7 strap ended up to 0.7 um west of the point, and 14.9 mV (2.13% against the
# top's 2%) when the nearest strap to its west stood 1.3 um or more away, even with another one
# 0.1 um east of it. Both straps of a pair now end just west of the point (offset 2.52 um), and the
# crossbar stands on the same phase of the 5.4 um pitch (layout.tcl).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.52
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock vias between M6 and M7 stand closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# PARTITIONS
# Their M6 straps are their supply pins. The top's M7 straps cross them and take them up.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dsel_lane dsel_xbar} \
  -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# REGION MAP
# Its supplies run on M4. The top's M5 straps cross it.
define_pdn_grid -name map -voltage_domains CORE -macro -cells {fakeram7_2048x39} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid map -layers {M4 M5}
