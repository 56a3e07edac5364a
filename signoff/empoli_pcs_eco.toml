include = "signoff/empoli_pcs.limits.toml"
design = "designs/empoli_pcs_eco.json"

[vars]
lane_views = "build/pcs_lane/eco_views"

# Release 1.3: the released top after its ECO and check, on the functionally edited lane's views.
# The top's own RTL is release 1.2's, so its synthesis netlist stays the one for equivalence.
[files]
synth = "build/empoli_pcs/results/asap7/empoli_pcs/base/1_2_yosys.v"
odb = "build/empoli_pcs/results/asap7/empoli_pcs/lane_eco/6_final.odb"
gds = "build/empoli_pcs/results/asap7/empoli_pcs/lane_eco/6_final.gds"

# The top's cells, wires, pins and tree stay as the release left them: with no miss on the edited
# lane's arcs, flow/empoli_pcs/lane_eco.tcl adds no cell and writes the release's database as it
# stands, and sign-off refuses a [frozen] table whose start is the final layout itself. A repair
# of the top (at most 50 cells) would need the table against build/empoli_pcs/results/asap7/
# empoli_pcs/eco/6_final.odb, keeping logic, placement, pins, pin order, outline and clock tree.

# Targets of the ECO
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.100

# The new bench runs of the patched bench, with the locked bench's runs as the main bench
[[extra_bench]]
top = "empoli_pcs_tb"
timescale = "1ns/1ps"
files = ["build/eco/source/tb/empoli_pcs_tb.sv"]
plusargs = ["+test=cw_errors", "+test=cw_errors_x1", "+test=cw_acquire", "+test=cw_drop"]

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

# The slave has zero wait states and never answers ERROR (interface document, AHB-Lite slave).
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "a zero-wait-state slave that never answers ERROR drives HREADYOUT at 1 and HRESP at OKAY"

# Every access is a word access on a word address, and no register is wider than 16 bits.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "address bits 1:0 and HSIZE are ignored since every access is a word access, HTRANS[0] only tells SEQ from NONSEQ, and no writable register has a bit above 15"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge", "u_config_sync.request", "u_event_toggle.toggle", "u_lane*.block_lock", "u_lane*.cw_lock", "u_lane*.marker_lock", "u_reset_sequencer.config_loaded", "u_rx_destripe.ll_rx_link_up", "u_reset_sequencer.lane_in_reset"]
reason = "single bits into pcs_sync_bit wrappers: the configuration request and acknowledge toggles, the counter event toggles, the lane-in-reset flag and the status levels, each changing at most once in four fabric cycles"

[[crossing]]
scheme = "reset"
from = ["rst_lane_n"]
to = ["u_reset_sync.sync_stage1"]
reason = "rst_lane_n is asynchronous and passes the three-flop synchronizer of plain flops before any use"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_data"]
to = ["u_config_sync.target_data"]
reason = "the configuration bus is held from the request toggle until the acknowledge, and the lane-side copy loads it only on the synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan inputs reach the lanes' chains only in shift mode, where scan_en is 1 by case analysis; in functional mode every scan flop takes its D input"

# The hardened lane, by the routed lane's hand-off views.
[[macro]]
name = "pcs_lane"
lef = "$lane_views/pcs_lane.lef"
gds = "$lane_views/pcs_lane.gds"
lib = { slow = "$lane_views/pcs_lane_slow.lib", typical = "$lane_views/pcs_lane_typical.lib", fast = "$lane_views/pcs_lane_fast.lib" }

# Power on the bench's full-rate run. Each lane counts with its own run's power. The supplies are fed
# from a bump array at 50 um pitch: rows at 25, 75 and 125 um, VDD bumps at x = 37.8 um plus multiples
# of 50, VSS bumps 25 um to the west. Each bump's pad is about 16 um across and covers three M9 straps
# of its net (1.76 um wide, 5.556 um apart, the middle one centred under the bump). The sources are
# five points 3.2 um apart along each of those straps.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M9", 32.244, 18.6], ["M9", 32.244, 21.8], ["M9", 32.244, 25], ["M9", 32.244, 28.2], ["M9", 32.244, 31.4], ["M9", 37.8, 18.6], ["M9", 37.8, 21.8], ["M9", 37.8, 25], ["M9", 37.8, 28.2], ["M9", 37.8, 31.4], ["M9", 43.356, 18.6], ["M9", 43.356, 21.8], ["M9", 43.356, 25], ["M9", 43.356, 28.2], ["M9", 43.356, 31.4], ["M9", 32.244, 68.6], ["M9", 32.244, 71.8], ["M9", 32.244, 75], ["M9", 32.244, 78.2], ["M9", 32.244, 81.4], ["M9", 37.8, 68.6], ["M9", 37.8, 71.8], ["M9", 37.8, 75], ["M9", 37.8, 78.2], ["M9", 37.8, 81.4], ["M9", 43.356, 68.6], ["M9", 43.356, 71.8], ["M9", 43.356, 75], ["M9", 43.356, 78.2], ["M9", 43.356, 81.4], ["M9", 32.244, 118.6], ["M9", 32.244, 121.8], ["M9", 32.244, 125], ["M9", 32.244, 128.2], ["M9", 32.244, 131.4], ["M9", 37.8, 118.6], ["M9", 37.8, 121.8], ["M9", 37.8, 125], ["M9", 37.8, 128.2], ["M9", 37.8, 131.4], ["M9", 43.356, 118.6], ["M9", 43.356, 121.8], ["M9", 43.356, 125], ["M9", 43.356, 128.2], ["M9", 43.356, 131.4], ["M9", 82.248, 18.6], ["M9", 82.248, 21.8], ["M9", 82.248, 25], ["M9", 82.248, 28.2], ["M9", 82.248, 31.4], ["M9", 87.804, 18.6], ["M9", 87.804, 21.8], ["M9", 87.804, 25], ["M9", 87.804, 28.2], ["M9", 87.804, 31.4], ["M9", 93.36, 18.6], ["M9", 93.36, 21.8], ["M9", 93.36, 25], ["M9", 93.36, 28.2], ["M9", 93.36, 31.4], ["M9", 82.248, 68.6], ["M9", 82.248, 71.8], ["M9", 82.248, 75], ["M9", 82.248, 78.2], ["M9", 82.248, 81.4], ["M9", 87.804, 68.6], ["M9", 87.804, 71.8], ["M9", 87.804, 75], ["M9", 87.804, 78.2], ["M9", 87.804, 81.4], ["M9", 93.36, 68.6], ["M9", 93.36, 71.8], ["M9", 93.36, 75], ["M9", 93.36, 78.2], ["M9", 93.36, 81.4], ["M9", 82.248, 118.6], ["M9", 82.248, 121.8], ["M9", 82.248, 125], ["M9", 82.248, 128.2], ["M9", 82.248, 131.4], ["M9", 87.804, 118.6], ["M9", 87.804, 121.8], ["M9", 87.804, 125], ["M9", 87.804, 128.2], ["M9", 87.804, 131.4], ["M9", 93.36, 118.6], ["M9", 93.36, 121.8], ["M9", 93.36, 125], ["M9", 93.36, 128.2], ["M9", 93.36, 131.4], ["M9", 132.252, 18.6], ["M9", 132.252, 21.8], ["M9", 132.252, 25], ["M9", 132.252, 28.2], ["M9", 132.252, 31.4], ["M9", 137.808, 18.6], ["M9", 137.808, 21.8], ["M9", 137.808, 25], ["M9", 137.808, 28.2], ["M9", 137.808, 31.4], ["M9", 143.364, 18.6], ["M9", 143.364, 21.8], ["M9", 143.364, 25], ["M9", 143.364, 28.2], ["M9", 143.364, 31.4], ["M9", 132.252, 68.6], ["M9", 132.252, 71.8], ["M9", 132.252, 75], ["M9", 132.252, 78.2], ["M9", 132.252, 81.4], ["M9", 137.808, 68.6], ["M9", 137.808, 71.8], ["M9", 137.808, 75], ["M9", 137.808, 78.2], ["M9", 137.808, 81.4], ["M9", 143.364, 68.6], ["M9", 143.364, 71.8], ["M9", 143.364, 75], ["M9", 143.364, 78.2], ["M9", 143.364, 81.4], ["M9", 132.252, 118.6], ["M9", 132.252, 121.8], ["M9", 132.252, 125], ["M9", 132.252, 128.2], ["M9", 132.252, 131.4], ["M9", 137.808, 118.6], ["M9", 137.808, 121.8], ["M9", 137.808, 125], ["M9", 137.808, 128.2], ["M9", 137.808, 131.4], ["M9", 143.364, 118.6], ["M9", 143.364, 121.8], ["M9", 143.364, 125], ["M9", 143.364, 128.2], ["M9", 143.364, 131.4], ["M9", 182.256, 18.6], ["M9", 182.256, 21.8], ["M9", 182.256, 25], ["M9", 182.256, 28.2], ["M9", 182.256, 31.4], ["M9", 187.812, 18.6], ["M9", 187.812, 21.8], ["M9", 187.812, 25], ["M9", 187.812, 28.2], ["M9", 187.812, 31.4], ["M9", 193.368, 18.6], ["M9", 193.368, 21.8], ["M9", 193.368, 25], ["M9", 193.368, 28.2], ["M9", 193.368, 31.4], ["M9", 182.256, 68.6], ["M9", 182.256, 71.8], ["M9", 182.256, 75], ["M9", 182.256, 78.2], ["M9", 182.256, 81.4], ["M9", 187.812, 68.6], ["M9", 187.812, 71.8], ["M9", 187.812, 75], ["M9", 187.812, 78.2], ["M9", 187.812, 81.4], ["M9", 193.368, 68.6], ["M9", 193.368, 71.8], ["M9", 193.368, 75], ["M9", 193.368, 78.2], ["M9", 193.368, 81.4], ["M9", 182.256, 118.6], ["M9", 182.256, 121.8], ["M9", 182.256, 125], ["M9", 182.256, 128.2], ["M9", 182.256, 131.4], ["M9", 187.812, 118.6], ["M9", 187.812, 121.8], ["M9", 187.812, 125], ["M9", 187.812, 128.2], ["M9", 187.812, 131.4], ["M9", 193.368, 118.6], ["M9", 193.368, 121.8], ["M9", 193.368, 125], ["M9", 193.368, 128.2], ["M9", 193.368, 131.4], ["M9", 232.26, 18.6], ["M9", 232.26, 21.8], ["M9", 232.26, 25], ["M9", 232.26, 28.2], ["M9", 232.26, 31.4], ["M9", 237.816, 18.6], ["M9", 237.816, 21.8], ["M9", 237.816, 25], ["M9", 237.816, 28.2], ["M9", 237.816, 31.4], ["M9", 243.372, 18.6], ["M9", 243.372, 21.8], ["M9", 243.372, 25], ["M9", 243.372, 28.2], ["M9", 243.372, 31.4], ["M9", 232.26, 68.6], ["M9", 232.26, 71.8], ["M9", 232.26, 75], ["M9", 232.26, 78.2], ["M9", 232.26, 81.4], ["M9", 237.816, 68.6], ["M9", 237.816, 71.8], ["M9", 237.816, 75], ["M9", 237.816, 78.2], ["M9", 237.816, 81.4], ["M9", 243.372, 68.6], ["M9", 243.372, 71.8], ["M9", 243.372, 75], ["M9", 243.372, 78.2], ["M9", 243.372, 81.4], ["M9", 232.26, 118.6], ["M9", 232.26, 121.8], ["M9", 232.26, 125], ["M9", 232.26, 128.2], ["M9", 232.26, 131.4], ["M9", 237.816, 118.6], ["M9", 237.816, 121.8], ["M9", 237.816, 125], ["M9", 237.816, 128.2], ["M9", 237.816, 131.4], ["M9", 243.372, 118.6], ["M9", 243.372, 121.8], ["M9", 243.372, 125], ["M9", 243.372, 128.2], ["M9", 243.372, 131.4], ["M9", 282.264, 18.6], ["M9", 282.264, 21.8], ["M9", 282.264, 25], ["M9", 282.264, 28.2], ["M9", 282.264, 31.4], ["M9", 287.82, 18.6], ["M9", 287.82, 21.8], ["M9", 287.82, 25], ["M9", 287.82, 28.2], ["M9", 287.82, 31.4], ["M9", 293.376, 18.6], ["M9", 293.376, 21.8], ["M9", 293.376, 25], ["M9", 293.376, 28.2], ["M9", 293.376, 31.4], ["M9", 282.264, 68.6], ["M9", 282.264, 71.8], ["M9", 282.264, 75], ["M9", 282.264, 78.2], ["M9", 282.264, 81.4], ["M9", 287.82, 68.6], ["M9", 287.82, 71.8], ["M9", 287.82, 75], ["M9", 287.82, 78.2], ["M9", 287.82, 81.4], ["M9", 293.376, 68.6], ["M9", 293.376, 71.8], ["M9", 293.376, 75], ["M9", 293.376, 78.2], ["M9", 293.376, 81.4], ["M9", 282.264, 118.6], ["M9", 282.264, 121.8], ["M9", 282.264, 125], ["M9", 282.264, 128.2], ["M9", 282.264, 131.4], ["M9", 287.82, 118.6], ["M9", 287.82, 121.8], ["M9", 287.82, 125], ["M9", 287.82, 128.2], ["M9", 287.82, 131.4], ["M9", 293.376, 118.6], ["M9", 293.376, 121.8], ["M9", 293.376, 125], ["M9", 293.376, 128.2], ["M9", 293.376, 131.4]]
sources.VSS = [["M9", 7.242, 18.6], ["M9", 7.242, 21.8], ["M9", 7.242, 25], ["M9", 7.242, 28.2], ["M9", 7.242, 31.4], ["M9", 12.798, 18.6], ["M9", 12.798, 21.8], ["M9", 12.798, 25], ["M9", 12.798, 28.2], ["M9", 12.798, 31.4], ["M9", 18.354, 18.6], ["M9", 18.354, 21.8], ["M9", 18.354, 25], ["M9", 18.354, 28.2], ["M9", 18.354, 31.4], ["M9", 7.242, 68.6], ["M9", 7.242, 71.8], ["M9", 7.242, 75], ["M9", 7.242, 78.2], ["M9", 7.242, 81.4], ["M9", 12.798, 68.6], ["M9", 12.798, 71.8], ["M9", 12.798, 75], ["M9", 12.798, 78.2], ["M9", 12.798, 81.4], ["M9", 18.354, 68.6], ["M9", 18.354, 71.8], ["M9", 18.354, 75], ["M9", 18.354, 78.2], ["M9", 18.354, 81.4], ["M9", 7.242, 118.6], ["M9", 7.242, 121.8], ["M9", 7.242, 125], ["M9", 7.242, 128.2], ["M9", 7.242, 131.4], ["M9", 12.798, 118.6], ["M9", 12.798, 121.8], ["M9", 12.798, 125], ["M9", 12.798, 128.2], ["M9", 12.798, 131.4], ["M9", 18.354, 118.6], ["M9", 18.354, 121.8], ["M9", 18.354, 125], ["M9", 18.354, 128.2], ["M9", 18.354, 131.4], ["M9", 57.246, 18.6], ["M9", 57.246, 21.8], ["M9", 57.246, 25], ["M9", 57.246, 28.2], ["M9", 57.246, 31.4], ["M9", 62.802, 18.6], ["M9", 62.802, 21.8], ["M9", 62.802, 25], ["M9", 62.802, 28.2], ["M9", 62.802, 31.4], ["M9", 68.358, 18.6], ["M9", 68.358, 21.8], ["M9", 68.358, 25], ["M9", 68.358, 28.2], ["M9", 68.358, 31.4], ["M9", 57.246, 68.6], ["M9", 57.246, 71.8], ["M9", 57.246, 75], ["M9", 57.246, 78.2], ["M9", 57.246, 81.4], ["M9", 62.802, 68.6], ["M9", 62.802, 71.8], ["M9", 62.802, 75], ["M9", 62.802, 78.2], ["M9", 62.802, 81.4], ["M9", 68.358, 68.6], ["M9", 68.358, 71.8], ["M9", 68.358, 75], ["M9", 68.358, 78.2], ["M9", 68.358, 81.4], ["M9", 57.246, 118.6], ["M9", 57.246, 121.8], ["M9", 57.246, 125], ["M9", 57.246, 128.2], ["M9", 57.246, 131.4], ["M9", 62.802, 118.6], ["M9", 62.802, 121.8], ["M9", 62.802, 125], ["M9", 62.802, 128.2], ["M9", 62.802, 131.4], ["M9", 68.358, 118.6], ["M9", 68.358, 121.8], ["M9", 68.358, 125], ["M9", 68.358, 128.2], ["M9", 68.358, 131.4], ["M9", 107.25, 18.6], ["M9", 107.25, 21.8], ["M9", 107.25, 25], ["M9", 107.25, 28.2], ["M9", 107.25, 31.4], ["M9", 112.806, 18.6], ["M9", 112.806, 21.8], ["M9", 112.806, 25], ["M9", 112.806, 28.2], ["M9", 112.806, 31.4], ["M9", 118.362, 18.6], ["M9", 118.362, 21.8], ["M9", 118.362, 25], ["M9", 118.362, 28.2], ["M9", 118.362, 31.4], ["M9", 107.25, 68.6], ["M9", 107.25, 71.8], ["M9", 107.25, 75], ["M9", 107.25, 78.2], ["M9", 107.25, 81.4], ["M9", 112.806, 68.6], ["M9", 112.806, 71.8], ["M9", 112.806, 75], ["M9", 112.806, 78.2], ["M9", 112.806, 81.4], ["M9", 118.362, 68.6], ["M9", 118.362, 71.8], ["M9", 118.362, 75], ["M9", 118.362, 78.2], ["M9", 118.362, 81.4], ["M9", 107.25, 118.6], ["M9", 107.25, 121.8], ["M9", 107.25, 125], ["M9", 107.25, 128.2], ["M9", 107.25, 131.4], ["M9", 112.806, 118.6], ["M9", 112.806, 121.8], ["M9", 112.806, 125], ["M9", 112.806, 128.2], ["M9", 112.806, 131.4], ["M9", 118.362, 118.6], ["M9", 118.362, 121.8], ["M9", 118.362, 125], ["M9", 118.362, 128.2], ["M9", 118.362, 131.4], ["M9", 157.254, 18.6], ["M9", 157.254, 21.8], ["M9", 157.254, 25], ["M9", 157.254, 28.2], ["M9", 157.254, 31.4], ["M9", 162.81, 18.6], ["M9", 162.81, 21.8], ["M9", 162.81, 25], ["M9", 162.81, 28.2], ["M9", 162.81, 31.4], ["M9", 168.366, 18.6], ["M9", 168.366, 21.8], ["M9", 168.366, 25], ["M9", 168.366, 28.2], ["M9", 168.366, 31.4], ["M9", 157.254, 68.6], ["M9", 157.254, 71.8], ["M9", 157.254, 75], ["M9", 157.254, 78.2], ["M9", 157.254, 81.4], ["M9", 162.81, 68.6], ["M9", 162.81, 71.8], ["M9", 162.81, 75], ["M9", 162.81, 78.2], ["M9", 162.81, 81.4], ["M9", 168.366, 68.6], ["M9", 168.366, 71.8], ["M9", 168.366, 75], ["M9", 168.366, 78.2], ["M9", 168.366, 81.4], ["M9", 157.254, 118.6], ["M9", 157.254, 121.8], ["M9", 157.254, 125], ["M9", 157.254, 128.2], ["M9", 157.254, 131.4], ["M9", 162.81, 118.6], ["M9", 162.81, 121.8], ["M9", 162.81, 125], ["M9", 162.81, 128.2], ["M9", 162.81, 131.4], ["M9", 168.366, 118.6], ["M9", 168.366, 121.8], ["M9", 168.366, 125], ["M9", 168.366, 128.2], ["M9", 168.366, 131.4], ["M9", 207.258, 18.6], ["M9", 207.258, 21.8], ["M9", 207.258, 25], ["M9", 207.258, 28.2], ["M9", 207.258, 31.4], ["M9", 212.814, 18.6], ["M9", 212.814, 21.8], ["M9", 212.814, 25], ["M9", 212.814, 28.2], ["M9", 212.814, 31.4], ["M9", 218.37, 18.6], ["M9", 218.37, 21.8], ["M9", 218.37, 25], ["M9", 218.37, 28.2], ["M9", 218.37, 31.4], ["M9", 207.258, 68.6], ["M9", 207.258, 71.8], ["M9", 207.258, 75], ["M9", 207.258, 78.2], ["M9", 207.258, 81.4], ["M9", 212.814, 68.6], ["M9", 212.814, 71.8], ["M9", 212.814, 75], ["M9", 212.814, 78.2], ["M9", 212.814, 81.4], ["M9", 218.37, 68.6], ["M9", 218.37, 71.8], ["M9", 218.37, 75], ["M9", 218.37, 78.2], ["M9", 218.37, 81.4], ["M9", 207.258, 118.6], ["M9", 207.258, 121.8], ["M9", 207.258, 125], ["M9", 207.258, 128.2], ["M9", 207.258, 131.4], ["M9", 212.814, 118.6], ["M9", 212.814, 121.8], ["M9", 212.814, 125], ["M9", 212.814, 128.2], ["M9", 212.814, 131.4], ["M9", 218.37, 118.6], ["M9", 218.37, 121.8], ["M9", 218.37, 125], ["M9", 218.37, 128.2], ["M9", 218.37, 131.4], ["M9", 257.262, 18.6], ["M9", 257.262, 21.8], ["M9", 257.262, 25], ["M9", 257.262, 28.2], ["M9", 257.262, 31.4], ["M9", 262.818, 18.6], ["M9", 262.818, 21.8], ["M9", 262.818, 25], ["M9", 262.818, 28.2], ["M9", 262.818, 31.4], ["M9", 268.374, 18.6], ["M9", 268.374, 21.8], ["M9", 268.374, 25], ["M9", 268.374, 28.2], ["M9", 268.374, 31.4], ["M9", 257.262, 68.6], ["M9", 257.262, 71.8], ["M9", 257.262, 75], ["M9", 257.262, 78.2], ["M9", 257.262, 81.4], ["M9", 262.818, 68.6], ["M9", 262.818, 71.8], ["M9", 262.818, 75], ["M9", 262.818, 78.2], ["M9", 262.818, 81.4], ["M9", 268.374, 68.6], ["M9", 268.374, 71.8], ["M9", 268.374, 75], ["M9", 268.374, 78.2], ["M9", 268.374, 81.4], ["M9", 257.262, 118.6], ["M9", 257.262, 121.8], ["M9", 257.262, 125], ["M9", 257.262, 128.2], ["M9", 257.262, 131.4], ["M9", 262.818, 118.6], ["M9", 262.818, 121.8], ["M9", 262.818, 125], ["M9", 262.818, 128.2], ["M9", 262.818, 131.4], ["M9", 268.374, 118.6], ["M9", 268.374, 121.8], ["M9", 268.374, 125], ["M9", 268.374, 128.2], ["M9", 268.374, 131.4], ["M9", 307.266, 18.6], ["M9", 307.266, 21.8], ["M9", 307.266, 25], ["M9", 307.266, 28.2], ["M9", 307.266, 31.4], ["M9", 312.822, 18.6], ["M9", 312.822, 21.8], ["M9", 312.822, 25], ["M9", 312.822, 28.2], ["M9", 312.822, 31.4], ["M9", 307.266, 68.6], ["M9", 307.266, 71.8], ["M9", 307.266, 75], ["M9", 307.266, 78.2], ["M9", 307.266, 81.4], ["M9", 312.822, 68.6], ["M9", 312.822, 71.8], ["M9", 312.822, 75], ["M9", 312.822, 78.2], ["M9", 312.822, 81.4], ["M9", 307.266, 118.6], ["M9", 307.266, 121.8], ["M9", 307.266, 125], ["M9", 307.266, 128.2], ["M9", 307.266, 131.4], ["M9", 312.822, 118.6], ["M9", 312.822, 121.8], ["M9", 312.822, 125], ["M9", 312.822, 128.2], ["M9", 312.822, 131.4]]
