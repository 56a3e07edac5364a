# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 and M5 straps, which are the lane's supply pins for the top above.
# M4 carries the ring's north and south sides in the core margin, which tie the straps together.
# M4 straps over the rows would block the via stacks from the rails: pdngen leaves a rail
# under a strap unconnected, and between two rails the wide-metal spacing (72 nm) is not met.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} \
  -core_offsets {0.3 0.3}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# REGISTER FILE GRID
# The register files bring VDD and VSS out as M4 stripes across their width. The core's M5
# straps run on over them, and this grid drops the vias onto the stripes.
define_pdn_grid -name buffers -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.0 1.0 2.0 1.0}
add_pdn_connect -grid buffers -layers {M4 M5}
