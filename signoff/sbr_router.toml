# Router top level: implementation
include = "signoff/sbr_router.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/sbr_router/results/asap7/sbr_router/base/1_2_yosys.v"
odb = "build/flow/sbr_router/results/asap7/sbr_router/eco/6_final.odb"
gds = "build/flow/sbr_router/results/asap7/sbr_router/eco/6_final.gds"

[power]
# Bump feed points, written by scripts/bump_sources.py
# Each bump is five points along the M9 strap under its 16 um pad, since a
# single point on the thin strap reads a drop that the pad does not have.
sources.VDD = [
  ["M9", 25, 17], ["M9", 25, 21], ["M9", 25, 25], ["M9", 25, 29], ["M9", 25, 33],
  ["M9", 75, 17], ["M9", 75, 21], ["M9", 75, 25], ["M9", 75, 29], ["M9", 75, 33],
  ["M9", 125, 17], ["M9", 125, 21], ["M9", 125, 25], ["M9", 125, 29], ["M9", 125, 33],
  ["M9", 175, 17], ["M9", 175, 21], ["M9", 175, 25], ["M9", 175, 29], ["M9", 175, 33],
  ["M9", 225, 17], ["M9", 225, 21], ["M9", 225, 25], ["M9", 225, 29], ["M9", 225, 33],
  ["M9", 275, 17], ["M9", 275, 21], ["M9", 275, 25], ["M9", 275, 29], ["M9", 275, 33],
  ["M9", 325, 17], ["M9", 325, 21], ["M9", 325, 25], ["M9", 325, 29], ["M9", 325, 33],
  ["M9", 375, 17], ["M9", 375, 21], ["M9", 375, 25], ["M9", 375, 29], ["M9", 375, 33],
  ["M9", 425, 17], ["M9", 425, 21], ["M9", 425, 25], ["M9", 425, 29], ["M9", 425, 33],
  ["M9", 25, 67], ["M9", 25, 71], ["M9", 25, 75], ["M9", 25, 79], ["M9", 25, 83],
  ["M9", 75, 67], ["M9", 75, 71], ["M9", 75, 75], ["M9", 75, 79], ["M9", 75, 83],
  ["M9", 125, 67], ["M9", 125, 71], ["M9", 125, 75], ["M9", 125, 79], ["M9", 125, 83],
  ["M9", 175, 67], ["M9", 175, 71], ["M9", 175, 75], ["M9", 175, 79], ["M9", 175, 83],
  ["M9", 225, 67], ["M9", 225, 71], ["M9", 225, 75], ["M9", 225, 79], ["M9", 225, 83],
  ["M9", 275, 67], ["M9", 275, 71], ["M9", 275, 75], ["M9", 275, 79], ["M9", 275, 83],
  ["M9", 325, 67], ["M9", 325, 71], ["M9", 325, 75], ["M9", 325, 79], ["M9", 325, 83],
  ["M9", 375, 67], ["M9", 375, 71], ["M9", 375, 75], ["M9", 375, 79], ["M9", 375, 83],
  ["M9", 425, 67], ["M9", 425, 71], ["M9", 425, 75], ["M9", 425, 79], ["M9", 425, 83],
  ["M9", 25, 117], ["M9", 25, 121], ["M9", 25, 125], ["M9", 25, 129], ["M9", 25, 133],
  ["M9", 75, 117], ["M9", 75, 121], ["M9", 75, 125], ["M9", 75, 129], ["M9", 75, 133],
  ["M9", 125, 117], ["M9", 125, 121], ["M9", 125, 125], ["M9", 125, 129], ["M9", 125, 133],
  ["M9", 175, 117], ["M9", 175, 121], ["M9", 175, 125], ["M9", 175, 129], ["M9", 175, 133],
  ["M9", 225, 117], ["M9", 225, 121], ["M9", 225, 125], ["M9", 225, 129], ["M9", 225, 133],
  ["M9", 275, 117], ["M9", 275, 121], ["M9", 275, 125], ["M9", 275, 129], ["M9", 275, 133],
  ["M9", 325, 117], ["M9", 325, 121], ["M9", 325, 125], ["M9", 325, 129], ["M9", 325, 133],
  ["M9", 375, 117], ["M9", 375, 121], ["M9", 375, 125], ["M9", 375, 129], ["M9", 375, 133],
  ["M9", 425, 117], ["M9", 425, 121], ["M9", 425, 125], ["M9", 425, 129], ["M9", 425, 133],
  ["M9", 25, 167], ["M9", 25, 171], ["M9", 25, 175], ["M9", 25, 179], ["M9", 25, 183],
  ["M9", 75, 167], ["M9", 75, 171], ["M9", 75, 175], ["M9", 75, 179], ["M9", 75, 183],
  ["M9", 125, 167], ["M9", 125, 171], ["M9", 125, 175], ["M9", 125, 179], ["M9", 125, 183],
  ["M9", 175, 167], ["M9", 175, 171], ["M9", 175, 175], ["M9", 175, 179], ["M9", 175, 183],
  ["M9", 225, 167], ["M9", 225, 171], ["M9", 225, 175], ["M9", 225, 179], ["M9", 225, 183],
  ["M9", 275, 167], ["M9", 275, 171], ["M9", 275, 175], ["M9", 275, 179], ["M9", 275, 183],
  ["M9", 325, 167], ["M9", 325, 171], ["M9", 325, 175], ["M9", 325, 179], ["M9", 325, 183],
  ["M9", 375, 167], ["M9", 375, 171], ["M9", 375, 175], ["M9", 375, 179], ["M9", 375, 183],
  ["M9", 425, 167], ["M9", 425, 171], ["M9", 425, 175], ["M9", 425, 179], ["M9", 425, 183],
  ["M9", 25, 217], ["M9", 25, 221], ["M9", 25, 225], ["M9", 25, 229], ["M9", 25, 233],
  ["M9", 75, 217], ["M9", 75, 221], ["M9", 75, 225], ["M9", 75, 229], ["M9", 75, 233],
  ["M9", 125, 217], ["M9", 125, 221], ["M9", 125, 225], ["M9", 125, 229], ["M9", 125, 233],
  ["M9", 175, 217], ["M9", 175, 221], ["M9", 175, 225], ["M9", 175, 229], ["M9", 175, 233],
  ["M9", 225, 217], ["M9", 225, 221], ["M9", 225, 225], ["M9", 225, 229], ["M9", 225, 233],
  ["M9", 275, 217], ["M9", 275, 221], ["M9", 275, 225], ["M9", 275, 229], ["M9", 275, 233],
  ["M9", 325, 217], ["M9", 325, 221], ["M9", 325, 225], ["M9", 325, 229], ["M9", 325, 233],
  ["M9", 375, 217], ["M9", 375, 221], ["M9", 375, 225], ["M9", 375, 229], ["M9", 375, 233],
  ["M9", 425, 217], ["M9", 425, 221], ["M9", 425, 225], ["M9", 425, 229], ["M9", 425, 233],
  ["M9", 25, 267], ["M9", 25, 271], ["M9", 25, 275], ["M9", 25, 279], ["M9", 25, 283],
  ["M9", 75, 267], ["M9", 75, 271], ["M9", 75, 275], ["M9", 75, 279], ["M9", 75, 283],
  ["M9", 125, 267], ["M9", 125, 271], ["M9", 125, 275], ["M9", 125, 279], ["M9", 125, 283],
  ["M9", 175, 267], ["M9", 175, 271], ["M9", 175, 275], ["M9", 175, 279], ["M9", 175, 283],
  ["M9", 225, 267], ["M9", 225, 271], ["M9", 225, 275], ["M9", 225, 279], ["M9", 225, 283],
  ["M9", 275, 267], ["M9", 275, 271], ["M9", 275, 275], ["M9", 275, 279], ["M9", 275, 283],
  ["M9", 325, 267], ["M9", 325, 271], ["M9", 325, 275], ["M9", 325, 279], ["M9", 325, 283],
  ["M9", 375, 267], ["M9", 375, 271], ["M9", 375, 275], ["M9", 375, 279], ["M9", 375, 283],
  ["M9", 425, 267], ["M9", 425, 271], ["M9", 425, 275], ["M9", 425, 279], ["M9", 425, 283],
]
sources.VSS = [
  ["M9", 50, 42], ["M9", 50, 46], ["M9", 50, 50], ["M9", 50, 54], ["M9", 50, 58],
  ["M9", 100, 42], ["M9", 100, 46], ["M9", 100, 50], ["M9", 100, 54], ["M9", 100, 58],
  ["M9", 150, 42], ["M9", 150, 46], ["M9", 150, 50], ["M9", 150, 54], ["M9", 150, 58],
  ["M9", 200, 42], ["M9", 200, 46], ["M9", 200, 50], ["M9", 200, 54], ["M9", 200, 58],
  ["M9", 250, 42], ["M9", 250, 46], ["M9", 250, 50], ["M9", 250, 54], ["M9", 250, 58],
  ["M9", 300, 42], ["M9", 300, 46], ["M9", 300, 50], ["M9", 300, 54], ["M9", 300, 58],
  ["M9", 350, 42], ["M9", 350, 46], ["M9", 350, 50], ["M9", 350, 54], ["M9", 350, 58],
  ["M9", 400, 42], ["M9", 400, 46], ["M9", 400, 50], ["M9", 400, 54], ["M9", 400, 58],
  ["M9", 450, 42], ["M9", 450, 46], ["M9", 450, 50], ["M9", 450, 54], ["M9", 450, 58],
  ["M9", 50, 92], ["M9", 50, 96], ["M9", 50, 100], ["M9", 50, 104], ["M9", 50, 108],
  ["M9", 100, 92], ["M9", 100, 96], ["M9", 100, 100], ["M9", 100, 104], ["M9", 100, 108],
  ["M9", 150, 92], ["M9", 150, 96], ["M9", 150, 100], ["M9", 150, 104], ["M9", 150, 108],
  ["M9", 200, 92], ["M9", 200, 96], ["M9", 200, 100], ["M9", 200, 104], ["M9", 200, 108],
  ["M9", 250, 92], ["M9", 250, 96], ["M9", 250, 100], ["M9", 250, 104], ["M9", 250, 108],
  ["M9", 300, 92], ["M9", 300, 96], ["M9", 300, 100], ["M9", 300, 104], ["M9", 300, 108],
  ["M9", 350, 92], ["M9", 350, 96], ["M9", 350, 100], ["M9", 350, 104], ["M9", 350, 108],
  ["M9", 400, 92], ["M9", 400, 96], ["M9", 400, 100], ["M9", 400, 104], ["M9", 400, 108],
  ["M9", 450, 92], ["M9", 450, 96], ["M9", 450, 100], ["M9", 450, 104], ["M9", 450, 108],
  ["M9", 50, 142], ["M9", 50, 146], ["M9", 50, 150], ["M9", 50, 154], ["M9", 50, 158],
  ["M9", 100, 142], ["M9", 100, 146], ["M9", 100, 150], ["M9", 100, 154], ["M9", 100, 158],
  ["M9", 150, 142], ["M9", 150, 146], ["M9", 150, 150], ["M9", 150, 154], ["M9", 150, 158],
  ["M9", 200, 142], ["M9", 200, 146], ["M9", 200, 150], ["M9", 200, 154], ["M9", 200, 158],
  ["M9", 250, 142], ["M9", 250, 146], ["M9", 250, 150], ["M9", 250, 154], ["M9", 250, 158],
  ["M9", 300, 142], ["M9", 300, 146], ["M9", 300, 150], ["M9", 300, 154], ["M9", 300, 158],
  ["M9", 350, 142], ["M9", 350, 146], ["M9", 350, 150], ["M9", 350, 154], ["M9", 350, 158],
  ["M9", 400, 142], ["M9", 400, 146], ["M9", 400, 150], ["M9", 400, 154], ["M9", 400, 158],
  ["M9", 450, 142], ["M9", 450, 146], ["M9", 450, 150], ["M9", 450, 154], ["M9", 450, 158],
  ["M9", 50, 192], ["M9", 50, 196], ["M9", 50, 200], ["M9", 50, 204], ["M9", 50, 208],
  ["M9", 100, 192], ["M9", 100, 196], ["M9", 100, 200], ["M9", 100, 204], ["M9", 100, 208],
  ["M9", 150, 192], ["M9", 150, 196], ["M9", 150, 200], ["M9", 150, 204], ["M9", 150, 208],
  ["M9", 200, 192], ["M9", 200, 196], ["M9", 200, 200], ["M9", 200, 204], ["M9", 200, 208],
  ["M9", 250, 192], ["M9", 250, 196], ["M9", 250, 200], ["M9", 250, 204], ["M9", 250, 208],
  ["M9", 300, 192], ["M9", 300, 196], ["M9", 300, 200], ["M9", 300, 204], ["M9", 300, 208],
  ["M9", 350, 192], ["M9", 350, 196], ["M9", 350, 200], ["M9", 350, 204], ["M9", 350, 208],
  ["M9", 400, 192], ["M9", 400, 196], ["M9", 400, 200], ["M9", 400, 204], ["M9", 400, 208],
  ["M9", 450, 192], ["M9", 450, 196], ["M9", 450, 200], ["M9", 450, 204], ["M9", 450, 208],
  ["M9", 50, 242], ["M9", 50, 246], ["M9", 50, 250], ["M9", 50, 254], ["M9", 50, 258],
  ["M9", 100, 242], ["M9", 100, 246], ["M9", 100, 250], ["M9", 100, 254], ["M9", 100, 258],
  ["M9", 150, 242], ["M9", 150, 246], ["M9", 150, 250], ["M9", 150, 254], ["M9", 150, 258],
  ["M9", 200, 242], ["M9", 200, 246], ["M9", 200, 250], ["M9", 200, 254], ["M9", 200, 258],
  ["M9", 250, 242], ["M9", 250, 246], ["M9", 250, 250], ["M9", 250, 254], ["M9", 250, 258],
  ["M9", 300, 242], ["M9", 300, 246], ["M9", 300, 250], ["M9", 300, 254], ["M9", 300, 258],
  ["M9", 350, 242], ["M9", 350, 246], ["M9", 350, 250], ["M9", 350, 254], ["M9", 350, 258],
  ["M9", 400, 242], ["M9", 400, 246], ["M9", 400, 250], ["M9", 400, 254], ["M9", 400, 258],
  ["M9", 450, 242], ["M9", 450, 246], ["M9", 450, 250], ["M9", 450, 254], ["M9", 450, 258],
]

[[mode]]
name = "func"
sdc = ["flow/sdc/sbr_router.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sbr_router.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/sbr_router.sdc"]

# hardened partitions, views written by make views from their own builds
[[macro]]
name = "sbr_bank"
lef = "build/flow/sbr_bank/views/sbr_bank.lef"
gds = "build/flow/sbr_bank/results/asap7/sbr_bank/eco/6_final.gds"
lib = { slow = "build/flow/sbr_bank/views/sbr_bank_slow.lib", typical = "build/flow/sbr_bank/views/sbr_bank_typ.lib", fast = "build/flow/sbr_bank/views/sbr_bank_fast.lib" }

[[macro]]
name = "sbr_header"
lef = "build/flow/sbr_header/views/sbr_header.lef"
gds = "build/flow/sbr_header/results/asap7/sbr_header/eco/6_final.gds"
lib = { slow = "build/flow/sbr_header/views/sbr_header_slow.lib", typical = "build/flow/sbr_header/views/sbr_header_typ.lib", fast = "build/flow/sbr_header/views/sbr_header_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[40]", "scan_in[41]", "scan_in[42]", "scan_in[43]", "scan_in[44]", "scan_in[45]", "scan_in[46]", "scan_in[47]",
         "scan_out[40]", "scan_out[41]", "scan_out[42]", "scan_out[43]", "scan_out[44]", "scan_out[45]", "scan_out[46]", "scan_out[47]"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the top's own chains 40 to 47 are stitched in placement; the partition chains run through the RTL's head and tail registers"

# lockup latch where the chain led by the tck flops passes on to the clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitch puts a DLLx1 lockup latch wherever a chain changes clock"

# MBIST handshake: four-phase request into clk, acknowledge back into tck
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.acknowledge", "u_tck.request"]
reason = "the start request and its acknowledge each cross through a two-flop synchronizer"

# resets, released through their own two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.meta"]
reason = "the core reset is asserted at any time and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_reset.u_test_sync.meta"]
reason = "the test reset is asserted at any time and released through its synchronizer"

# MBIST fail flags, read in tck with the synchronized acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_flags"]
to = ["u_tck.mbist_fail"]
reason = "the flags are held before the acknowledge rises, and u_tck loads them only while the synchronized acknowledge is high"

# constant outputs of the partitions, tied inside them
[[crossing]]
scheme = "static"
from = ["u_bank*.rsp_data"]
to = ["u_merge.g_bank[*].u_return.entry"]
reason = "rsp_data[1] and rsp_data[2] of every bank are tied low inside the bank, since a bank sends only packet and read-data responses"

[[crossing]]
scheme = "static"
from = ["u_header.mn_offset", "u_header.sn_offset"]
to = ["mn_offset", "sn_offset"]
reason = "bits 2, 3 and 6 of both ciphering offsets are tied low inside the header, since the offset is 51 on a packet and 0 on a read response"
