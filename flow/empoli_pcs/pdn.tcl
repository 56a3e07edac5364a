# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 and M2 rails with M5 straps serve the band, the channels and the port strip. M8 and M9 carry
# the supply over the whole die. The M9 straps run under the bumps, which stand 50 um apart with
# VDD and VSS 25 um apart. The M8 straps, VDD and VSS in turn every 5.4 um, cross every lane's M5
# straps.
# Over a deskew FIFO M6 is the band's only horizontal layer, and in top-grt-1 the band overflowed
# there (x 120 to 140 um). Every stack from an M5 strap to an M8 strap closes the M6 tracks under the
# M8 strap, so the M8 straps are 0.8 um wide, and the band has no M6 straps of its own: the M8 straps
# already join the M5 straps every 5.4 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 4.6 -pitch 10.8 -offset 2.4 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Stacks through V6 need a wider cut pitch than pdngen's default (V6 spacing), and so does V8.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# Each lane brings its supply out on M5 straps, and stacks from the top's M8 straps land on them.
define_pdn_grid -name lanes -macro -cells pcs_lane -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.34 0.08}

# FIFO GRID
# The deskew FIFOs bring VDD and VSS out as M4 stripes across their width. The band's M5 straps
# run on over them, and this grid drops the vias onto the stripes.
define_pdn_grid -name fifos -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid fifos -layers {M4 M5}
