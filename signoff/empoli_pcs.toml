include = "signoff/empoli_pcs.limits.toml"
design = "design.json"

[vars]
lane_views = "build/pcs_lane/views"

[files]
synth = "build/empoli_pcs/results/asap7/empoli_pcs/base/1_2_yosys.v"
odb = "build/empoli_pcs/results/asap7/empoli_pcs/eco/6_final.odb"
gds = "build/empoli_pcs/results/asap7/empoli_pcs/eco/6_final.gds"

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
# from a bump array at 50 um pitch: rows at 25, 75 and 125 um, each bump over the M9 strap of its net
# (VSS straps from 12 um plus multiples of 50, VDD straps 25 um to the east, 1.6 um wide). Each bump's
# pad is about 16 um across, and the sources are five points 3.2 um apart along the strap under it.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M9", 37.8, 18.6], ["M9", 37.8, 21.8], ["M9", 37.8, 25.0], ["M9", 37.8, 28.2], ["M9", 37.8, 31.4], ["M9", 37.8, 68.6], ["M9", 37.8, 71.8], ["M9", 37.8, 75.0], ["M9", 37.8, 78.2], ["M9", 37.8, 81.4], ["M9", 37.8, 118.6], ["M9", 37.8, 121.8], ["M9", 37.8, 125.0], ["M9", 37.8, 128.2], ["M9", 37.8, 131.4], ["M9", 87.8, 18.6], ["M9", 87.8, 21.8], ["M9", 87.8, 25.0], ["M9", 87.8, 28.2], ["M9", 87.8, 31.4], ["M9", 87.8, 68.6], ["M9", 87.8, 71.8], ["M9", 87.8, 75.0], ["M9", 87.8, 78.2], ["M9", 87.8, 81.4], ["M9", 87.8, 118.6], ["M9", 87.8, 121.8], ["M9", 87.8, 125.0], ["M9", 87.8, 128.2], ["M9", 87.8, 131.4], ["M9", 137.8, 18.6], ["M9", 137.8, 21.8], ["M9", 137.8, 25.0], ["M9", 137.8, 28.2], ["M9", 137.8, 31.4], ["M9", 137.8, 68.6], ["M9", 137.8, 71.8], ["M9", 137.8, 75.0], ["M9", 137.8, 78.2], ["M9", 137.8, 81.4], ["M9", 137.8, 118.6], ["M9", 137.8, 121.8], ["M9", 137.8, 125.0], ["M9", 137.8, 128.2], ["M9", 137.8, 131.4], ["M9", 187.8, 18.6], ["M9", 187.8, 21.8], ["M9", 187.8, 25.0], ["M9", 187.8, 28.2], ["M9", 187.8, 31.4], ["M9", 187.8, 68.6], ["M9", 187.8, 71.8], ["M9", 187.8, 75.0], ["M9", 187.8, 78.2], ["M9", 187.8, 81.4], ["M9", 187.8, 118.6], ["M9", 187.8, 121.8], ["M9", 187.8, 125.0], ["M9", 187.8, 128.2], ["M9", 187.8, 131.4], ["M9", 237.8, 18.6], ["M9", 237.8, 21.8], ["M9", 237.8, 25.0], ["M9", 237.8, 28.2], ["M9", 237.8, 31.4], ["M9", 237.8, 68.6], ["M9", 237.8, 71.8], ["M9", 237.8, 75.0], ["M9", 237.8, 78.2], ["M9", 237.8, 81.4], ["M9", 237.8, 118.6], ["M9", 237.8, 121.8], ["M9", 237.8, 125.0], ["M9", 237.8, 128.2], ["M9", 237.8, 131.4], ["M9", 287.8, 18.6], ["M9", 287.8, 21.8], ["M9", 287.8, 25.0], ["M9", 287.8, 28.2], ["M9", 287.8, 31.4], ["M9", 287.8, 68.6], ["M9", 287.8, 71.8], ["M9", 287.8, 75.0], ["M9", 287.8, 78.2], ["M9", 287.8, 81.4], ["M9", 287.8, 118.6], ["M9", 287.8, 121.8], ["M9", 287.8, 125.0], ["M9", 287.8, 128.2], ["M9", 287.8, 131.4]]
sources.VSS = [["M9", 12.8, 18.6], ["M9", 12.8, 21.8], ["M9", 12.8, 25.0], ["M9", 12.8, 28.2], ["M9", 12.8, 31.4], ["M9", 12.8, 68.6], ["M9", 12.8, 71.8], ["M9", 12.8, 75.0], ["M9", 12.8, 78.2], ["M9", 12.8, 81.4], ["M9", 12.8, 118.6], ["M9", 12.8, 121.8], ["M9", 12.8, 125.0], ["M9", 12.8, 128.2], ["M9", 12.8, 131.4], ["M9", 62.8, 18.6], ["M9", 62.8, 21.8], ["M9", 62.8, 25.0], ["M9", 62.8, 28.2], ["M9", 62.8, 31.4], ["M9", 62.8, 68.6], ["M9", 62.8, 71.8], ["M9", 62.8, 75.0], ["M9", 62.8, 78.2], ["M9", 62.8, 81.4], ["M9", 62.8, 118.6], ["M9", 62.8, 121.8], ["M9", 62.8, 125.0], ["M9", 62.8, 128.2], ["M9", 62.8, 131.4], ["M9", 112.8, 18.6], ["M9", 112.8, 21.8], ["M9", 112.8, 25.0], ["M9", 112.8, 28.2], ["M9", 112.8, 31.4], ["M9", 112.8, 68.6], ["M9", 112.8, 71.8], ["M9", 112.8, 75.0], ["M9", 112.8, 78.2], ["M9", 112.8, 81.4], ["M9", 112.8, 118.6], ["M9", 112.8, 121.8], ["M9", 112.8, 125.0], ["M9", 112.8, 128.2], ["M9", 112.8, 131.4], ["M9", 162.8, 18.6], ["M9", 162.8, 21.8], ["M9", 162.8, 25.0], ["M9", 162.8, 28.2], ["M9", 162.8, 31.4], ["M9", 162.8, 68.6], ["M9", 162.8, 71.8], ["M9", 162.8, 75.0], ["M9", 162.8, 78.2], ["M9", 162.8, 81.4], ["M9", 162.8, 118.6], ["M9", 162.8, 121.8], ["M9", 162.8, 125.0], ["M9", 162.8, 128.2], ["M9", 162.8, 131.4], ["M9", 212.8, 18.6], ["M9", 212.8, 21.8], ["M9", 212.8, 25.0], ["M9", 212.8, 28.2], ["M9", 212.8, 31.4], ["M9", 212.8, 68.6], ["M9", 212.8, 71.8], ["M9", 212.8, 75.0], ["M9", 212.8, 78.2], ["M9", 212.8, 81.4], ["M9", 212.8, 118.6], ["M9", 212.8, 121.8], ["M9", 212.8, 125.0], ["M9", 212.8, 128.2], ["M9", 212.8, 131.4], ["M9", 262.8, 18.6], ["M9", 262.8, 21.8], ["M9", 262.8, 25.0], ["M9", 262.8, 28.2], ["M9", 262.8, 31.4], ["M9", 262.8, 68.6], ["M9", 262.8, 71.8], ["M9", 262.8, 75.0], ["M9", 262.8, 78.2], ["M9", 262.8, 81.4], ["M9", 262.8, 118.6], ["M9", 262.8, 121.8], ["M9", 262.8, 125.0], ["M9", 262.8, 128.2], ["M9", 262.8, 131.4], ["M9", 312.8, 18.6], ["M9", 312.8, 21.8], ["M9", 312.8, 25.0], ["M9", 312.8, 28.2], ["M9", 312.8, 31.4], ["M9", 312.8, 68.6], ["M9", 312.8, 71.8], ["M9", 312.8, 75.0], ["M9", 312.8, 78.2], ["M9", 312.8, 81.4], ["M9", 312.8, 118.6], ["M9", 312.8, 121.8], ["M9", 312.8, 125.0], ["M9", 312.8, 128.2], ["M9", 312.8, 131.4]]
