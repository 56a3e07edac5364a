include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane_eco.json"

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
except = []
reason = "the cells of the old cones of the changed registers are removed, and the new flops of the compare and the lock state are added to the tree's leaves"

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
