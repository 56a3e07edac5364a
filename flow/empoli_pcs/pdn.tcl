# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 and M2 rails with M5 straps serve the band, the channels and the port strip. M8 and M9 carry
# the supply over the whole die as meshes of VDD and VSS straps in turn, at least 1 um apart, which
# is the deck's spacing for long M8 and M9 edges (M8.S.8, M9.S.8).
# M9 straps are 1.76 um wide with 1.018 um between them, a pitch of 5.556 um for each net, so that
# the 50 um bump pitch is nine periods and each bump's 16 um pad covers three straps of its net.
# The pitch and the 1 um spacing set the width, which stays under the 2 um maximum (M9.W.5). The
# bumps stand 50 um apart with VDD and VSS 25 um apart, and the VDD straps are centred on the VDD
# bumps.
# M8 straps are 1 um wide every 2 um. Sign-off draws a lane's current at the middle of each of its
# M5 straps (y 62.64 um), so a VDD strap and a VSS strap lie on either side of that line, 1 um
# from it.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.0 -spacing 1.0 -pitch 4.0 -offset 1.1 \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.76 -spacing 1.018 -pitch 5.556 -offset 4.464 \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Every stack leaves an M6 pad as tall as its rows of cuts, and M6 is the band's only horizontal
# layer over the deskew FIFOs. The band's cells draw little current, so its stacks keep three rows.
# Stacks through V6 need a wider cut pitch than pdngen's default (V6 spacing), and so does V8.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 3
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# Each lane brings its supply out on M5 straps, and a stack lands on each of them wherever an M8
# strap of its net crosses. Seven rows of cuts keep the M6 pad within 640 nm (M6.W.2).
define_pdn_grid -name lanes -macro -cells pcs_lane -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7

# FIFO GRID
# The deskew FIFOs bring VDD and VSS out as M4 stripes across their width. The band's M5 straps
# run on over them, and this grid drops the vias onto the stripes.
define_pdn_grid -name fifos -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid fifos -layers {M4 M5}
