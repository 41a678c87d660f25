include = "signoff/jilin_bsp8.limits.toml"
design = "bsp8/eco2/design.json"

[files]
synth = "build/bsp8/eco2/synth.v"
odb = "build/bsp8/eco2/final.odb"
gds = "build/bsp8/eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched into sixteen chains after global placement, and each bank's wait counter joins the chain of its arbiter register"

[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp"]
reason = "every AXI4-Lite access answers OKAY"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_wstrb"]
reason = "registers are word-addressed and every write writes the whole word"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the writable registers hold one bit each (CONTROL[0], COUNTER_CLEAR[0])"

[[allow]]
what = "unread_input"
names = ["iss_data[40]", "iss_data[41]", "iss_data[42]", "iss_data[43]", "iss_data[44]", "iss_data[45]", "iss_data[46]", "iss_data[47]", "iss_data[48]", "iss_data[49]", "iss_data[50]", "iss_data[51]"]
reason = "operation bits 51 to 40 carry no operand"

# The start is the copy of the derivative's release 1.3 database that the ECO stage edited. The
# new counter flops are new sinks of the clock leaves of the arbiters, which the tree check reads as a
# change.
[frozen]
start = "build/bsp8/eco2/start.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["g_bank*.u_stream_bank/write_wait_q*"]
reason = "each bank's wait counter is three new flops on the clock leaf of its arbiter register last_grant_q[0]"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 400

# Flip-chip micro-bumps at the base's pitch of 43.2 um and pad size, in a checkerboard of 6 by 4
# over the outline. Every bump feeds its two M9 straps at three points 6 um apart along them.
[power]
sources.VDD = [
  ["M9", 18.2, 9.6], ["M9", 18.2, 15.6], ["M9", 18.2, 21.6], ["M9", 29.0, 9.6], ["M9", 29.0, 15.6], ["M9", 29.0, 21.6],
  ["M9", 104.6, 9.6], ["M9", 104.6, 15.6], ["M9", 104.6, 21.6], ["M9", 115.4, 9.6], ["M9", 115.4, 15.6], ["M9", 115.4, 21.6],
  ["M9", 191.0, 9.6], ["M9", 191.0, 15.6], ["M9", 191.0, 21.6], ["M9", 201.8, 9.6], ["M9", 201.8, 15.6], ["M9", 201.8, 21.6],
  ["M9", 61.4, 52.8], ["M9", 61.4, 58.8], ["M9", 61.4, 64.8], ["M9", 72.2, 52.8], ["M9", 72.2, 58.8], ["M9", 72.2, 64.8],
  ["M9", 147.8, 52.8], ["M9", 147.8, 58.8], ["M9", 147.8, 64.8], ["M9", 158.6, 52.8], ["M9", 158.6, 58.8], ["M9", 158.6, 64.8],
  ["M9", 234.2, 52.8], ["M9", 234.2, 58.8], ["M9", 234.2, 64.8], ["M9", 245.0, 52.8], ["M9", 245.0, 58.8], ["M9", 245.0, 64.8],
  ["M9", 18.2, 96.0], ["M9", 18.2, 102.0], ["M9", 18.2, 108.0], ["M9", 29.0, 96.0], ["M9", 29.0, 102.0], ["M9", 29.0, 108.0],
  ["M9", 104.6, 96.0], ["M9", 104.6, 102.0], ["M9", 104.6, 108.0], ["M9", 115.4, 96.0], ["M9", 115.4, 102.0], ["M9", 115.4, 108.0],
  ["M9", 191.0, 96.0], ["M9", 191.0, 102.0], ["M9", 191.0, 108.0], ["M9", 201.8, 96.0], ["M9", 201.8, 102.0], ["M9", 201.8, 108.0],
  ["M9", 61.4, 139.2], ["M9", 61.4, 145.2], ["M9", 61.4, 151.2], ["M9", 72.2, 139.2], ["M9", 72.2, 145.2], ["M9", 72.2, 151.2],
  ["M9", 147.8, 139.2], ["M9", 147.8, 145.2], ["M9", 147.8, 151.2], ["M9", 158.6, 139.2], ["M9", 158.6, 145.2], ["M9", 158.6, 151.2],
  ["M9", 234.2, 139.2], ["M9", 234.2, 145.2], ["M9", 234.2, 151.2], ["M9", 245.0, 139.2], ["M9", 245.0, 145.2], ["M9", 245.0, 151.2],
]
sources.VSS = [
  ["M9", 66.8, 9.6], ["M9", 66.8, 15.6], ["M9", 66.8, 21.6], ["M9", 77.6, 9.6], ["M9", 77.6, 15.6], ["M9", 77.6, 21.6],
  ["M9", 153.2, 9.6], ["M9", 153.2, 15.6], ["M9", 153.2, 21.6], ["M9", 164.0, 9.6], ["M9", 164.0, 15.6], ["M9", 164.0, 21.6],
  ["M9", 239.6, 9.6], ["M9", 239.6, 15.6], ["M9", 239.6, 21.6], ["M9", 250.4, 9.6], ["M9", 250.4, 15.6], ["M9", 250.4, 21.6],
  ["M9", 23.6, 52.8], ["M9", 23.6, 58.8], ["M9", 23.6, 64.8], ["M9", 34.4, 52.8], ["M9", 34.4, 58.8], ["M9", 34.4, 64.8],
  ["M9", 110.0, 52.8], ["M9", 110.0, 58.8], ["M9", 110.0, 64.8], ["M9", 120.8, 52.8], ["M9", 120.8, 58.8], ["M9", 120.8, 64.8],
  ["M9", 196.4, 52.8], ["M9", 196.4, 58.8], ["M9", 196.4, 64.8], ["M9", 207.2, 52.8], ["M9", 207.2, 58.8], ["M9", 207.2, 64.8],
  ["M9", 66.8, 96.0], ["M9", 66.8, 102.0], ["M9", 66.8, 108.0], ["M9", 77.6, 96.0], ["M9", 77.6, 102.0], ["M9", 77.6, 108.0],
  ["M9", 153.2, 96.0], ["M9", 153.2, 102.0], ["M9", 153.2, 108.0], ["M9", 164.0, 96.0], ["M9", 164.0, 102.0], ["M9", 164.0, 108.0],
  ["M9", 239.6, 96.0], ["M9", 239.6, 102.0], ["M9", 239.6, 108.0], ["M9", 250.4, 96.0], ["M9", 250.4, 102.0], ["M9", 250.4, 108.0],
  ["M9", 23.6, 139.2], ["M9", 23.6, 145.2], ["M9", 23.6, 151.2], ["M9", 34.4, 139.2], ["M9", 34.4, 145.2], ["M9", 34.4, 151.2],
  ["M9", 110.0, 139.2], ["M9", 110.0, 145.2], ["M9", 110.0, 151.2], ["M9", 120.8, 139.2], ["M9", 120.8, 145.2], ["M9", 120.8, 151.2],
  ["M9", 196.4, 139.2], ["M9", 196.4, 145.2], ["M9", 196.4, 151.2], ["M9", 207.2, 139.2], ["M9", 207.2, 145.2], ["M9", 207.2, 151.2],
]
