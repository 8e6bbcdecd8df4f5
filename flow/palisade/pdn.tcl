read_db build/palisade/2_1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 feed the top's own rows, and straps on M7 to M9 span the die above the partitions. The rails
# end with the rows, so nothing below M5 reaches over the keep-out.
# The partitions draw 136 mW through the straps. At pitches of 10.8 um on M7 and 21.6 um on M8 and M9 the drop
# into the banks was 2.66%, over the 1.5% that the top may take. Half those pitches gave 1.14% in our own
# analysis with the partitions' power alone.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
# The stacked vias from the rails to the M7 straps take a wider cut pitch, since the default V6 arrays break the
# deck's 45 nm spacing.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# The default via arrays between M8 and M9 break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION SUPPLY PINS
# The partitions bring their supply up to M6 pins, met by the M7 straps. The default M6 to M7 via arrays stand too
# close for the V6 spacing rule.
define_pdn_grid -name partitions -macro -cells {grouper match_bank} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db build/palisade/2_2_pdn.odb
