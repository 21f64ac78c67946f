# rast_top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and the whole die
# M1 and M2 rails with M5 and M6 straps every 5.4 um serve the cells as
# inside the tile. M7, M8 and M9 run over everything; M7 crosses the tiles'
# M6 supply pins, and the bumps land on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# With the tiles' own power drawn through their M6 pins, the sparser grid
# of M7 pairs every 10.8 um and 1.6 um M8 and M9 pairs every 10.8 um read
# 3.98% of drop on VSS over a tile (limit 2.5%): M8 and M9, at about
# 0.25 ohm/um for a 1.6 um strap, carried each bump's share of the tiles'
# current. M8 and M9 carry no signals, so their pairs are at the deck's
# widest (2 um, with the 1 um spacing that wide edges need) and closest;
# M7, which signals use for 3% of its tracks, doubles its pairs.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches above M6 keep the via arrays within the deck's V6 and V8
# spacing, which the default arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# Their supply pins are M6 straps, joined by the M7 straps that cross them.
define_pdn_grid -name tiles -macro -cells rast_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# Their supply pins are M4 bars across the macro, joined by the M5 straps
# that run over it.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
