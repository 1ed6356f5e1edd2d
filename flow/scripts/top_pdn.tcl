source $::env(PROJECT_ROOT)/flow/scripts/open.tcl

read_previous_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# the partition's pattern where the top has rows, with M7 straps across the whole width as the top's
# supply pins
# pdngen's M6 to M7 vias stand closer than the V6 spacing rule allows, so they get a cut pitch
set v6_cut_pitch {0.34 0.08}
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# partitions
# their supply pins are M6 straps, which the M7 straps above join by vias
# the rows stop 0.54 um short of a partition, so the grid's halo there is half of that, to let the M5
# straps reach the outer rail of the last row; with the full 0.54 um that rail was fed only from the
# channels, and dropped 2.98% of VDD halfway between them (top_second_route)
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells osudm_part -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

check_supplies
write_stage
