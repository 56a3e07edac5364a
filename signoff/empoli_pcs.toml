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
# (VSS straps at 12 um plus multiples of 50, VDD straps 25 um to the east). Each bump's pad is about
# 16 um across, and the sources are fifteen points on the strap under it, 2.4 um apart across the
# strap and 3.2 um along it.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M9", 34.6, 18.6], ["M9", 34.6, 21.8], ["M9", 34.6, 25.0], ["M9", 34.6, 28.2], ["M9", 34.6, 31.4], ["M9", 37.0, 18.6], ["M9", 37.0, 21.8], ["M9", 37.0, 25.0], ["M9", 37.0, 28.2], ["M9", 37.0, 31.4], ["M9", 39.4, 18.6], ["M9", 39.4, 21.8], ["M9", 39.4, 25.0], ["M9", 39.4, 28.2], ["M9", 39.4, 31.4], ["M9", 34.6, 68.6], ["M9", 34.6, 71.8], ["M9", 34.6, 75.0], ["M9", 34.6, 78.2], ["M9", 34.6, 81.4], ["M9", 37.0, 68.6], ["M9", 37.0, 71.8], ["M9", 37.0, 75.0], ["M9", 37.0, 78.2], ["M9", 37.0, 81.4], ["M9", 39.4, 68.6], ["M9", 39.4, 71.8], ["M9", 39.4, 75.0], ["M9", 39.4, 78.2], ["M9", 39.4, 81.4], ["M9", 34.6, 118.6], ["M9", 34.6, 121.8], ["M9", 34.6, 125.0], ["M9", 34.6, 128.2], ["M9", 34.6, 131.4], ["M9", 37.0, 118.6], ["M9", 37.0, 121.8], ["M9", 37.0, 125.0], ["M9", 37.0, 128.2], ["M9", 37.0, 131.4], ["M9", 39.4, 118.6], ["M9", 39.4, 121.8], ["M9", 39.4, 125.0], ["M9", 39.4, 128.2], ["M9", 39.4, 131.4], ["M9", 84.6, 18.6], ["M9", 84.6, 21.8], ["M9", 84.6, 25.0], ["M9", 84.6, 28.2], ["M9", 84.6, 31.4], ["M9", 87.0, 18.6], ["M9", 87.0, 21.8], ["M9", 87.0, 25.0], ["M9", 87.0, 28.2], ["M9", 87.0, 31.4], ["M9", 89.4, 18.6], ["M9", 89.4, 21.8], ["M9", 89.4, 25.0], ["M9", 89.4, 28.2], ["M9", 89.4, 31.4], ["M9", 84.6, 68.6], ["M9", 84.6, 71.8], ["M9", 84.6, 75.0], ["M9", 84.6, 78.2], ["M9", 84.6, 81.4], ["M9", 87.0, 68.6], ["M9", 87.0, 71.8], ["M9", 87.0, 75.0], ["M9", 87.0, 78.2], ["M9", 87.0, 81.4], ["M9", 89.4, 68.6], ["M9", 89.4, 71.8], ["M9", 89.4, 75.0], ["M9", 89.4, 78.2], ["M9", 89.4, 81.4], ["M9", 84.6, 118.6], ["M9", 84.6, 121.8], ["M9", 84.6, 125.0], ["M9", 84.6, 128.2], ["M9", 84.6, 131.4], ["M9", 87.0, 118.6], ["M9", 87.0, 121.8], ["M9", 87.0, 125.0], ["M9", 87.0, 128.2], ["M9", 87.0, 131.4], ["M9", 89.4, 118.6], ["M9", 89.4, 121.8], ["M9", 89.4, 125.0], ["M9", 89.4, 128.2], ["M9", 89.4, 131.4], ["M9", 134.6, 18.6], ["M9", 134.6, 21.8], ["M9", 134.6, 25.0], ["M9", 134.6, 28.2], ["M9", 134.6, 31.4], ["M9", 137.0, 18.6], ["M9", 137.0, 21.8], ["M9", 137.0, 25.0], ["M9", 137.0, 28.2], ["M9", 137.0, 31.4], ["M9", 139.4, 18.6], ["M9", 139.4, 21.8], ["M9", 139.4, 25.0], ["M9", 139.4, 28.2], ["M9", 139.4, 31.4], ["M9", 134.6, 68.6], ["M9", 134.6, 71.8], ["M9", 134.6, 75.0], ["M9", 134.6, 78.2], ["M9", 134.6, 81.4], ["M9", 137.0, 68.6], ["M9", 137.0, 71.8], ["M9", 137.0, 75.0], ["M9", 137.0, 78.2], ["M9", 137.0, 81.4], ["M9", 139.4, 68.6], ["M9", 139.4, 71.8], ["M9", 139.4, 75.0], ["M9", 139.4, 78.2], ["M9", 139.4, 81.4], ["M9", 134.6, 118.6], ["M9", 134.6, 121.8], ["M9", 134.6, 125.0], ["M9", 134.6, 128.2], ["M9", 134.6, 131.4], ["M9", 137.0, 118.6], ["M9", 137.0, 121.8], ["M9", 137.0, 125.0], ["M9", 137.0, 128.2], ["M9", 137.0, 131.4], ["M9", 139.4, 118.6], ["M9", 139.4, 121.8], ["M9", 139.4, 125.0], ["M9", 139.4, 128.2], ["M9", 139.4, 131.4], ["M9", 184.6, 18.6], ["M9", 184.6, 21.8], ["M9", 184.6, 25.0], ["M9", 184.6, 28.2], ["M9", 184.6, 31.4], ["M9", 187.0, 18.6], ["M9", 187.0, 21.8], ["M9", 187.0, 25.0], ["M9", 187.0, 28.2], ["M9", 187.0, 31.4], ["M9", 189.4, 18.6], ["M9", 189.4, 21.8], ["M9", 189.4, 25.0], ["M9", 189.4, 28.2], ["M9", 189.4, 31.4], ["M9", 184.6, 68.6], ["M9", 184.6, 71.8], ["M9", 184.6, 75.0], ["M9", 184.6, 78.2], ["M9", 184.6, 81.4], ["M9", 187.0, 68.6], ["M9", 187.0, 71.8], ["M9", 187.0, 75.0], ["M9", 187.0, 78.2], ["M9", 187.0, 81.4], ["M9", 189.4, 68.6], ["M9", 189.4, 71.8], ["M9", 189.4, 75.0], ["M9", 189.4, 78.2], ["M9", 189.4, 81.4], ["M9", 184.6, 118.6], ["M9", 184.6, 121.8], ["M9", 184.6, 125.0], ["M9", 184.6, 128.2], ["M9", 184.6, 131.4], ["M9", 187.0, 118.6], ["M9", 187.0, 121.8], ["M9", 187.0, 125.0], ["M9", 187.0, 128.2], ["M9", 187.0, 131.4], ["M9", 189.4, 118.6], ["M9", 189.4, 121.8], ["M9", 189.4, 125.0], ["M9", 189.4, 128.2], ["M9", 189.4, 131.4], ["M9", 234.6, 18.6], ["M9", 234.6, 21.8], ["M9", 234.6, 25.0], ["M9", 234.6, 28.2], ["M9", 234.6, 31.4], ["M9", 237.0, 18.6], ["M9", 237.0, 21.8], ["M9", 237.0, 25.0], ["M9", 237.0, 28.2], ["M9", 237.0, 31.4], ["M9", 239.4, 18.6], ["M9", 239.4, 21.8], ["M9", 239.4, 25.0], ["M9", 239.4, 28.2], ["M9", 239.4, 31.4], ["M9", 234.6, 68.6], ["M9", 234.6, 71.8], ["M9", 234.6, 75.0], ["M9", 234.6, 78.2], ["M9", 234.6, 81.4], ["M9", 237.0, 68.6], ["M9", 237.0, 71.8], ["M9", 237.0, 75.0], ["M9", 237.0, 78.2], ["M9", 237.0, 81.4], ["M9", 239.4, 68.6], ["M9", 239.4, 71.8], ["M9", 239.4, 75.0], ["M9", 239.4, 78.2], ["M9", 239.4, 81.4], ["M9", 234.6, 118.6], ["M9", 234.6, 121.8], ["M9", 234.6, 125.0], ["M9", 234.6, 128.2], ["M9", 234.6, 131.4], ["M9", 237.0, 118.6], ["M9", 237.0, 121.8], ["M9", 237.0, 125.0], ["M9", 237.0, 128.2], ["M9", 237.0, 131.4], ["M9", 239.4, 118.6], ["M9", 239.4, 121.8], ["M9", 239.4, 125.0], ["M9", 239.4, 128.2], ["M9", 239.4, 131.4], ["M9", 284.6, 18.6], ["M9", 284.6, 21.8], ["M9", 284.6, 25.0], ["M9", 284.6, 28.2], ["M9", 284.6, 31.4], ["M9", 287.0, 18.6], ["M9", 287.0, 21.8], ["M9", 287.0, 25.0], ["M9", 287.0, 28.2], ["M9", 287.0, 31.4], ["M9", 289.4, 18.6], ["M9", 289.4, 21.8], ["M9", 289.4, 25.0], ["M9", 289.4, 28.2], ["M9", 289.4, 31.4], ["M9", 284.6, 68.6], ["M9", 284.6, 71.8], ["M9", 284.6, 75.0], ["M9", 284.6, 78.2], ["M9", 284.6, 81.4], ["M9", 287.0, 68.6], ["M9", 287.0, 71.8], ["M9", 287.0, 75.0], ["M9", 287.0, 78.2], ["M9", 287.0, 81.4], ["M9", 289.4, 68.6], ["M9", 289.4, 71.8], ["M9", 289.4, 75.0], ["M9", 289.4, 78.2], ["M9", 289.4, 81.4], ["M9", 284.6, 118.6], ["M9", 284.6, 121.8], ["M9", 284.6, 125.0], ["M9", 284.6, 128.2], ["M9", 284.6, 131.4], ["M9", 287.0, 118.6], ["M9", 287.0, 121.8], ["M9", 287.0, 125.0], ["M9", 287.0, 128.2], ["M9", 287.0, 131.4], ["M9", 289.4, 118.6], ["M9", 289.4, 121.8], ["M9", 289.4, 125.0], ["M9", 289.4, 128.2], ["M9", 289.4, 131.4]]
sources.VSS = [["M9", 9.6, 18.6], ["M9", 9.6, 21.8], ["M9", 9.6, 25.0], ["M9", 9.6, 28.2], ["M9", 9.6, 31.4], ["M9", 12.0, 18.6], ["M9", 12.0, 21.8], ["M9", 12.0, 25.0], ["M9", 12.0, 28.2], ["M9", 12.0, 31.4], ["M9", 14.4, 18.6], ["M9", 14.4, 21.8], ["M9", 14.4, 25.0], ["M9", 14.4, 28.2], ["M9", 14.4, 31.4], ["M9", 9.6, 68.6], ["M9", 9.6, 71.8], ["M9", 9.6, 75.0], ["M9", 9.6, 78.2], ["M9", 9.6, 81.4], ["M9", 12.0, 68.6], ["M9", 12.0, 71.8], ["M9", 12.0, 75.0], ["M9", 12.0, 78.2], ["M9", 12.0, 81.4], ["M9", 14.4, 68.6], ["M9", 14.4, 71.8], ["M9", 14.4, 75.0], ["M9", 14.4, 78.2], ["M9", 14.4, 81.4], ["M9", 9.6, 118.6], ["M9", 9.6, 121.8], ["M9", 9.6, 125.0], ["M9", 9.6, 128.2], ["M9", 9.6, 131.4], ["M9", 12.0, 118.6], ["M9", 12.0, 121.8], ["M9", 12.0, 125.0], ["M9", 12.0, 128.2], ["M9", 12.0, 131.4], ["M9", 14.4, 118.6], ["M9", 14.4, 121.8], ["M9", 14.4, 125.0], ["M9", 14.4, 128.2], ["M9", 14.4, 131.4], ["M9", 59.6, 18.6], ["M9", 59.6, 21.8], ["M9", 59.6, 25.0], ["M9", 59.6, 28.2], ["M9", 59.6, 31.4], ["M9", 62.0, 18.6], ["M9", 62.0, 21.8], ["M9", 62.0, 25.0], ["M9", 62.0, 28.2], ["M9", 62.0, 31.4], ["M9", 64.4, 18.6], ["M9", 64.4, 21.8], ["M9", 64.4, 25.0], ["M9", 64.4, 28.2], ["M9", 64.4, 31.4], ["M9", 59.6, 68.6], ["M9", 59.6, 71.8], ["M9", 59.6, 75.0], ["M9", 59.6, 78.2], ["M9", 59.6, 81.4], ["M9", 62.0, 68.6], ["M9", 62.0, 71.8], ["M9", 62.0, 75.0], ["M9", 62.0, 78.2], ["M9", 62.0, 81.4], ["M9", 64.4, 68.6], ["M9", 64.4, 71.8], ["M9", 64.4, 75.0], ["M9", 64.4, 78.2], ["M9", 64.4, 81.4], ["M9", 59.6, 118.6], ["M9", 59.6, 121.8], ["M9", 59.6, 125.0], ["M9", 59.6, 128.2], ["M9", 59.6, 131.4], ["M9", 62.0, 118.6], ["M9", 62.0, 121.8], ["M9", 62.0, 125.0], ["M9", 62.0, 128.2], ["M9", 62.0, 131.4], ["M9", 64.4, 118.6], ["M9", 64.4, 121.8], ["M9", 64.4, 125.0], ["M9", 64.4, 128.2], ["M9", 64.4, 131.4], ["M9", 109.6, 18.6], ["M9", 109.6, 21.8], ["M9", 109.6, 25.0], ["M9", 109.6, 28.2], ["M9", 109.6, 31.4], ["M9", 112.0, 18.6], ["M9", 112.0, 21.8], ["M9", 112.0, 25.0], ["M9", 112.0, 28.2], ["M9", 112.0, 31.4], ["M9", 114.4, 18.6], ["M9", 114.4, 21.8], ["M9", 114.4, 25.0], ["M9", 114.4, 28.2], ["M9", 114.4, 31.4], ["M9", 109.6, 68.6], ["M9", 109.6, 71.8], ["M9", 109.6, 75.0], ["M9", 109.6, 78.2], ["M9", 109.6, 81.4], ["M9", 112.0, 68.6], ["M9", 112.0, 71.8], ["M9", 112.0, 75.0], ["M9", 112.0, 78.2], ["M9", 112.0, 81.4], ["M9", 114.4, 68.6], ["M9", 114.4, 71.8], ["M9", 114.4, 75.0], ["M9", 114.4, 78.2], ["M9", 114.4, 81.4], ["M9", 109.6, 118.6], ["M9", 109.6, 121.8], ["M9", 109.6, 125.0], ["M9", 109.6, 128.2], ["M9", 109.6, 131.4], ["M9", 112.0, 118.6], ["M9", 112.0, 121.8], ["M9", 112.0, 125.0], ["M9", 112.0, 128.2], ["M9", 112.0, 131.4], ["M9", 114.4, 118.6], ["M9", 114.4, 121.8], ["M9", 114.4, 125.0], ["M9", 114.4, 128.2], ["M9", 114.4, 131.4], ["M9", 159.6, 18.6], ["M9", 159.6, 21.8], ["M9", 159.6, 25.0], ["M9", 159.6, 28.2], ["M9", 159.6, 31.4], ["M9", 162.0, 18.6], ["M9", 162.0, 21.8], ["M9", 162.0, 25.0], ["M9", 162.0, 28.2], ["M9", 162.0, 31.4], ["M9", 164.4, 18.6], ["M9", 164.4, 21.8], ["M9", 164.4, 25.0], ["M9", 164.4, 28.2], ["M9", 164.4, 31.4], ["M9", 159.6, 68.6], ["M9", 159.6, 71.8], ["M9", 159.6, 75.0], ["M9", 159.6, 78.2], ["M9", 159.6, 81.4], ["M9", 162.0, 68.6], ["M9", 162.0, 71.8], ["M9", 162.0, 75.0], ["M9", 162.0, 78.2], ["M9", 162.0, 81.4], ["M9", 164.4, 68.6], ["M9", 164.4, 71.8], ["M9", 164.4, 75.0], ["M9", 164.4, 78.2], ["M9", 164.4, 81.4], ["M9", 159.6, 118.6], ["M9", 159.6, 121.8], ["M9", 159.6, 125.0], ["M9", 159.6, 128.2], ["M9", 159.6, 131.4], ["M9", 162.0, 118.6], ["M9", 162.0, 121.8], ["M9", 162.0, 125.0], ["M9", 162.0, 128.2], ["M9", 162.0, 131.4], ["M9", 164.4, 118.6], ["M9", 164.4, 121.8], ["M9", 164.4, 125.0], ["M9", 164.4, 128.2], ["M9", 164.4, 131.4], ["M9", 209.6, 18.6], ["M9", 209.6, 21.8], ["M9", 209.6, 25.0], ["M9", 209.6, 28.2], ["M9", 209.6, 31.4], ["M9", 212.0, 18.6], ["M9", 212.0, 21.8], ["M9", 212.0, 25.0], ["M9", 212.0, 28.2], ["M9", 212.0, 31.4], ["M9", 214.4, 18.6], ["M9", 214.4, 21.8], ["M9", 214.4, 25.0], ["M9", 214.4, 28.2], ["M9", 214.4, 31.4], ["M9", 209.6, 68.6], ["M9", 209.6, 71.8], ["M9", 209.6, 75.0], ["M9", 209.6, 78.2], ["M9", 209.6, 81.4], ["M9", 212.0, 68.6], ["M9", 212.0, 71.8], ["M9", 212.0, 75.0], ["M9", 212.0, 78.2], ["M9", 212.0, 81.4], ["M9", 214.4, 68.6], ["M9", 214.4, 71.8], ["M9", 214.4, 75.0], ["M9", 214.4, 78.2], ["M9", 214.4, 81.4], ["M9", 209.6, 118.6], ["M9", 209.6, 121.8], ["M9", 209.6, 125.0], ["M9", 209.6, 128.2], ["M9", 209.6, 131.4], ["M9", 212.0, 118.6], ["M9", 212.0, 121.8], ["M9", 212.0, 125.0], ["M9", 212.0, 128.2], ["M9", 212.0, 131.4], ["M9", 214.4, 118.6], ["M9", 214.4, 121.8], ["M9", 214.4, 125.0], ["M9", 214.4, 128.2], ["M9", 214.4, 131.4], ["M9", 259.6, 18.6], ["M9", 259.6, 21.8], ["M9", 259.6, 25.0], ["M9", 259.6, 28.2], ["M9", 259.6, 31.4], ["M9", 262.0, 18.6], ["M9", 262.0, 21.8], ["M9", 262.0, 25.0], ["M9", 262.0, 28.2], ["M9", 262.0, 31.4], ["M9", 264.4, 18.6], ["M9", 264.4, 21.8], ["M9", 264.4, 25.0], ["M9", 264.4, 28.2], ["M9", 264.4, 31.4], ["M9", 259.6, 68.6], ["M9", 259.6, 71.8], ["M9", 259.6, 75.0], ["M9", 259.6, 78.2], ["M9", 259.6, 81.4], ["M9", 262.0, 68.6], ["M9", 262.0, 71.8], ["M9", 262.0, 75.0], ["M9", 262.0, 78.2], ["M9", 262.0, 81.4], ["M9", 264.4, 68.6], ["M9", 264.4, 71.8], ["M9", 264.4, 75.0], ["M9", 264.4, 78.2], ["M9", 264.4, 81.4], ["M9", 259.6, 118.6], ["M9", 259.6, 121.8], ["M9", 259.6, 125.0], ["M9", 259.6, 128.2], ["M9", 259.6, 131.4], ["M9", 262.0, 118.6], ["M9", 262.0, 121.8], ["M9", 262.0, 125.0], ["M9", 262.0, 128.2], ["M9", 262.0, 131.4], ["M9", 264.4, 118.6], ["M9", 264.4, 121.8], ["M9", 264.4, 125.0], ["M9", 264.4, 128.2], ["M9", 264.4, 131.4], ["M9", 309.6, 18.6], ["M9", 309.6, 21.8], ["M9", 309.6, 25.0], ["M9", 309.6, 28.2], ["M9", 309.6, 31.4], ["M9", 312.0, 18.6], ["M9", 312.0, 21.8], ["M9", 312.0, 25.0], ["M9", 312.0, 28.2], ["M9", 312.0, 31.4], ["M9", 314.4, 18.6], ["M9", 314.4, 21.8], ["M9", 314.4, 25.0], ["M9", 314.4, 28.2], ["M9", 314.4, 31.4], ["M9", 309.6, 68.6], ["M9", 309.6, 71.8], ["M9", 309.6, 75.0], ["M9", 309.6, 78.2], ["M9", 309.6, 81.4], ["M9", 312.0, 68.6], ["M9", 312.0, 71.8], ["M9", 312.0, 75.0], ["M9", 312.0, 78.2], ["M9", 312.0, 81.4], ["M9", 314.4, 68.6], ["M9", 314.4, 71.8], ["M9", 314.4, 75.0], ["M9", 314.4, 78.2], ["M9", 314.4, 81.4], ["M9", 309.6, 118.6], ["M9", 309.6, 121.8], ["M9", 309.6, 125.0], ["M9", 309.6, 128.2], ["M9", 309.6, 131.4], ["M9", 312.0, 118.6], ["M9", 312.0, 121.8], ["M9", 312.0, 125.0], ["M9", 312.0, 128.2], ["M9", 312.0, 131.4], ["M9", 314.4, 118.6], ["M9", 314.4, 121.8], ["M9", 314.4, 125.0], ["M9", 314.4, 128.2], ["M9", 314.4, 131.4]]
