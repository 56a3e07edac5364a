include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane_eco.json"
# The edited lane keeps release 1.2's mapping of the logic that the patch leaves alone, while the patched
# synthesis maps some of it otherwise (the Forney pass's GF products and the BIP). Equivalence then leaves
# some of those registers undecided at its fixed conflict limit, which patience does not raise
# (signoff/pending); the random runs of the rtl check take 23 minutes of the edited lane's run.
patience = 4

# The functional ECO of release 1.3 on the release's routed lane: the patched RTL's synthesis is the
# netlist that equivalence compares with, and the edited lane is judged against the frozen one.
[files]
synth = "build/pcs_lane/results/asap7/pcs_lane/eco/1_2_yosys.v"
odb = "build/pcs_lane/results/asap7/pcs_lane/eco/6_final.odb"
gds = "build/pcs_lane/results/asap7/pcs_lane/eco/6_final.gds"

# The new flops join a leaf of the clock tree and a scan chain; nothing else of the tree, the
# placement, the pins or the outline may change.
[frozen]
start = "build/pcs_lane/results/asap7/pcs_lane/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_40042_", "_40043_", "_40044_", "_40045_", "_40047_", "_40048_", "_40049_", "_40050_", "_40052_", "_40053_",
  "_40054_", "_40055_", "_40056_", "_40057_", "_40058_", "_40059_", "_40060_", "_40061_", "_40062_", "_40063_",
  "_40064_", "_40065_", "_40066_", "_40067_", "_40068_", "_40069_", "_40070_", "_40071_", "_40072_", "_40073_",
  "_40074_", "_40075_", "_40076_", "_40077_", "_40078_", "_40079_", "_40080_", "_40081_", "_40082_", "_40083_",
  "_40084_", "_40085_", "_40086_", "_40087_", "_40088_", "_40089_", "_40090_", "_40091_", "_40092_", "_40093_",
  "_40094_", "_40095_", "_40096_", "_40097_", "_40098_", "_40099_", "_40100_", "_40101_", "_40102_", "_40103_",
  "_40104_", "_40106_", "_48021_", "_48022_", "_48024_", "_48025_", "_48026_", "_48027_", "_48028_", "_48029_",
  "_48030_", "_48031_", "_48041_", "_48042_", "_48043_", "_48044_", "hold3087", "place2147",
  "u_rx_cw_lock.check_pending$_SDFFE_PP0P_", "u_rx_cw_lock.stream_provisional$_SDFF_PP0_",
  "u_rx_gearbox.discard$_SDFF_PP0_", "u_rx_gearbox.first_errors[0]$_SDFF_PN0_",
  "u_rx_gearbox.first_errors[1]$_SDFF_PN0_", "u_rx_gearbox.first_errors[2]$_SDFF_PN1_", "u_rx_gearbox.last_valid$_SDFF_PP0_",
  "u_rx_gearbox.marker_checked$_SDFF_PP0_", "u_rx_gearbox.marker_found$_DFF_P_"
]
reason = "the 78 cells of the changed registers' old cones and their buffers are removed by the ECO's sweep, and the 9 new flops of the compare and the lock state join leaves of the tree"

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.100

# The new bench runs of the patched bench, with the locked bench's runs as the main bench
[[extra_bench]]
top = "empoli_pcs_tb"
timescale = "1ns/1ps"
files = ["build/eco/source/rtl/pcs_sync_bit.sv", "build/eco/source/rtl/pcs_sync_bus.sv", "build/eco/source/rtl/pcs_reset_sync.sv", "build/eco/source/rtl/pcs_clock_gate.sv", "build/eco/source/rtl/pcs_clock_control.sv", "build/eco/source/rtl/pcs_reset_sequencer.sv", "build/eco/source/rtl/pcs_event_toggle.sv", "build/eco/source/rtl/pcs_ahb_regs.sv", "build/eco/source/rtl/pcs_tx_stripe.sv", "build/eco/source/rtl/pcs_rx_deskew.sv", "build/eco/source/rtl/pcs_rx_destripe.sv", "build/eco/source/rtl/empoli_pcs.sv", "build/eco/source/tb/empoli_pcs_tb.sv"]
plusargs = ["+test=cw_errors", "+test=cw_errors_x1", "+test=cw_acquire", "+test=cw_drop"]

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
