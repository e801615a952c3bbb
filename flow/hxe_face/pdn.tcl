source [file join [file dirname [info script]] libraries.tcl]
set build $::env(FACE_BUILD)
read_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the partition's supply pins, which the top reaches from M8. Each layer alternates VDD and VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um: rows beside the macros end about 2.3 um from them, under no strap, so a rail's end
# is fed from one side only; at a 5.4 um pitch the end of a row could lie 4.5 um from its nearest via, and
# face-6 read its worst static drop (0.96%) at clock buffers there.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants 45 nm between V6 cuts, and pdngen's default array leaves 34.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRID
# The macros' rails are M4 rows across their whole width, met by the M5 straps that cross them.
# The halo is smaller than the rows' 2.16 um keep-out around the macros: a halo that ends on the last row's
# rail drops that rail's vias (face-6 read 0.83% of VSS drop on such a rail below a macro).
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
write_db $build/3_pdn.odb
