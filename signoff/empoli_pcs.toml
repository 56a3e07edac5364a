include = "signoff/empoli_pcs.limits.toml"
design = "design.json"

[vars]
lane_views = "build/empoli_pcs/lane_views"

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

# The hardened lane, by its views. Until the lane is routed these come from its placed database.
[[macro]]
name = "pcs_lane"
lef = "$lane_views/pcs_lane.lef"
lib = { slow = "$lane_views/pcs_lane_slow.lib", typical = "$lane_views/pcs_lane_typical.lib", fast = "$lane_views/pcs_lane_fast.lib" }
