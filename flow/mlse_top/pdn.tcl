# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's rows have the tile's M1 and M2 rails and M5 and M6 straps. M7
# straps run over the whole die, at a pitch that divides the 8.64 um step of
# the tile copies, and land on the tiles' M6 pins. M8 and M9 carry power
# only and spread the bump current sideways, so they are as dense as the
# deck allows with margin: 1.8 um straps at 6 um (2.0 um maximum width,
# 1.0 um spacing between wide straps). The M9 offset puts two straps of
# each net wholly under every 16 um bump pad of the 48 um array.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 0.42

# V6 and V8 arrays at the deck's cut spacing; pdngen's default pitch is too tight
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: the top's M7 straps land on their M6 pins
define_pdn_grid -name tiles -macro -cells mlse_tile -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
