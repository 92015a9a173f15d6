# Header partition: implementation
include = "signoff/sbr_header.limits.toml"
design = "designs/sbr_header.json"

[files]
synth = "build/flow/sbr_header/results/asap7/sbr_header/base/1_2_yosys.v"
odb = "build/flow/sbr_header/results/asap7/sbr_header/eco/6_final.odb"
gds = "build/flow/sbr_header/results/asap7/sbr_header/eco/6_final.gds"

# partition port budgets: 650 ps outside, 350 ps inside for the port flop
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["flow/sdc/sbr_header.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sbr_header.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/sbr_header.sdc"]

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

# the banks' context and window macros, needed only by the top's bench
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ports that the header partition's function leaves unused or fixed
[[allow]]
what = "unread_input"
names = ["pay_empty"]
reason = "the egress empty count follows from the descriptor's length, which the top has already checked against in_empty, so the payload port's copy is not stored"

[[allow]]
what = "constant_output"
names = ["mn_offset[2]", "mn_offset[3]", "mn_offset[6]", "sn_offset[2]", "sn_offset[3]", "sn_offset[6]"]
reason = "the ciphering offset is 51 on a packet and 0 on a read response, and bits 2, 3 and 6 are 0 in both"
