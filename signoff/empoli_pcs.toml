include = "signoff/empoli_pcs.limits.toml"
design = "design.json"

[vars]
lane_views = "build/pcs_lane/views"

[files]
synth = "build/empoli_pcs/results/asap7/empoli_pcs/base/1_2_yosys.v"
odb = "build/empoli_pcs/results/asap7/empoli_pcs/base/6_final.odb"
gds = "build/empoli_pcs/results/asap7/empoli_pcs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/empoli_pcs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/empoli_pcs.shift.sdc"]

# The run-time copy of the view drops the placeholder clock-pin energy, so the macro counts power.macro_mw alone.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/asap7_noslvt/lef/fakeregfile_128x64.lef"
lib = { slow = "build/platform/asap7_noslvt/lib/NLDM/fakeregfile_128x64_SS.lib", typical = "build/platform/asap7_noslvt/lib/NLDM/fakeregfile_128x64_TT.lib", fast = "build/platform/asap7_noslvt/lib/NLDM/fakeregfile_128x64_FF.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# The hardened lane, by the routed lane's hand-off views.
[[macro]]
name = "pcs_lane"
lef = "$lane_views/pcs_lane.lef"
gds = "$lane_views/pcs_lane.gds"
lib = { slow = "$lane_views/pcs_lane_slow.lib", typical = "$lane_views/pcs_lane_typical.lib", fast = "$lane_views/pcs_lane_fast.lib" }

# Power on the bench's full-rate run. Each lane counts with its own run's power. The supplies are fed
# from a bump array at 50 um pitch: rows at 25, 75 and 125 um, each bump on the middle of the M9 strap
# of its net (VSS straps at 12 um plus multiples of 50, VDD straps 25 um to the east).
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M9", 37.0, 25.0], ["M9", 37.0, 75.0], ["M9", 37.0, 125.0], ["M9", 87.0, 25.0], ["M9", 87.0, 75.0], ["M9", 87.0, 125.0], ["M9", 137.0, 25.0], ["M9", 137.0, 75.0], ["M9", 137.0, 125.0], ["M9", 187.0, 25.0], ["M9", 187.0, 75.0], ["M9", 187.0, 125.0], ["M9", 237.0, 25.0], ["M9", 237.0, 75.0], ["M9", 237.0, 125.0], ["M9", 287.0, 25.0], ["M9", 287.0, 75.0], ["M9", 287.0, 125.0]]
sources.VSS = [["M9", 12.0, 25.0], ["M9", 12.0, 75.0], ["M9", 12.0, 125.0], ["M9", 62.0, 25.0], ["M9", 62.0, 75.0], ["M9", 62.0, 125.0], ["M9", 112.0, 25.0], ["M9", 112.0, 75.0], ["M9", 112.0, 125.0], ["M9", 162.0, 25.0], ["M9", 162.0, 75.0], ["M9", 162.0, 125.0], ["M9", 212.0, 25.0], ["M9", 212.0, 75.0], ["M9", 212.0, 125.0], ["M9", 262.0, 25.0], ["M9", 262.0, 75.0], ["M9", 262.0, 125.0], ["M9", 312.0, 25.0], ["M9", 312.0, 75.0], ["M9", 312.0, 125.0]]
