# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and the top mesh
# M5 and M6 serve the cells in the spine, strips and channels. M7 to M9 cross the slices as well,
# and M9 carries the supply pins. With M8 and M9 at 1.6 um every 43.2 um and M7 at its widest
# (0.544 um) every 21.6 um, the static drop at the slices' pins was 3.9% (sign-off of run r09a);
# the same analysis on that layout with M8 and M9 at 2.0 um (M8's widest) every 10.8 um and M7
# every 5.4 um over the slices gave 0.76% (run record r11). M8 and M9 carry no signals. Straps of
# 1 um and wider keep 1 um apart, the technology LEF's spacing for wide metal.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays need wider cut pitches than pdngen picks to meet the deck's spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# The slice grid ends in M6 pins, which M7 straps reach from above, four times as dense over the
# slices as elsewhere: the slices draw most of the current, and the top routes no signal across
# them.
define_pdn_grid -name slices -macro -cells dce_slice -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}
