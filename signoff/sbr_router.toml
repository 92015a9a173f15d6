# Router top level: implementation
include = "signoff/sbr_router.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/sbr_router/results/asap7/sbr_router/base/1_2_yosys.v"
odb = "build/flow/sbr_router/results/asap7/sbr_router/eco/6_final.odb"
gds = "build/flow/sbr_router/results/asap7/sbr_router/eco/6_final.gds"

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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched in placement"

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
