# Router top level: implementation
include = "signoff/sbr_router.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/sbr_router/results/asap7/sbr_router/base/1_2_yosys.v"
odb = "build/flow/sbr_router/results/asap7/sbr_router/base/6_final.odb"
gds = "build/flow/sbr_router/results/asap7/sbr_router/base/6_final.gds"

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
