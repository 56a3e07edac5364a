include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane.json"

[files]
synth = "build/pcs_lane/results/asap7/pcs_lane/base/1_2_yosys.v"
odb = "build/pcs_lane/results/asap7/pcs_lane/base/6_final.odb"
gds = "build/pcs_lane/results/asap7/pcs_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcs_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_lane.shift.sdc"]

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
