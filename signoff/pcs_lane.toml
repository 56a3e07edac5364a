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

# Power on the bench's full-rate run, with the lane's own M5 supply pins as the feed for the drop.
[power]
mode = "func"
workload = "test=workload"

# Partition port budgets. SerDes ports carry the specification's budget; ports to the top are flop to flop
# across the boundary, and the top's side takes 40% of the period.
[[timing.port]]
name = "serdes_*"
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "serdes_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
