# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins, which the
# top's M7 straps meet.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The register files carry their supplies on M4. Straps on M5 cross every macro and take them up
# to the M6 straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_masters} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
# The 32x46 files carry 10 supply stripes on M4 against 43 on the 128x64 ones, and at a 2.4 um
# pitch their supply dropped 1.1%, over the 1% share of a partition. Their straps are twice as dense.
set dense_masters [lsearch -all -inline $macro_masters fakeregfile_32x46]
set macro_masters [lsearch -all -inline -not $macro_masters fakeregfile_32x46]
if {[llength $macro_masters] > 0} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
    -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}
if {[llength $dense_masters] > 0} {
  define_pdn_grid -name dense_macros -voltage_domains CORE -macro -orient {R0 MY} \
    -cells $dense_masters -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid dense_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.6
  add_pdn_connect -grid dense_macros -layers {M4 M5}
  add_pdn_connect -grid dense_macros -layers {M5 M6}
}
