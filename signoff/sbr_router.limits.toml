# Split-bearer router, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000                      # twice the top level's own logic estimate of 12,000 cells

[limits]
ir_drop_pct = 2.5                  # top share of the 3% static drop budget; each partition has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock at speed in the functional and MBIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# core clock as the scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# test clock from the chip's test controller
[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# test clock driven at the shift rate during scan shift
[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# ingress from the SDAP/QoS neighbor
[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# MN and SN egress to the cipher-and-transport neighbor
[[timing.port]]
name = ["mn_*", "sn_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# delivery-status feedback from the transport neighbor
[[timing.port]]
name = ["fb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# clock pins
[[timing.port]]
name = ["clk", "tck"]
driver = "BUFx4_ASAP7_75t_R"

# every other port and mode: test ports, and functional ports during scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# first ingress beat to first egress beat, uncontended, worse leg
[[goal]]
figure = "bench_latency_cycles"
max = 21

# sustained 64-byte packets, all traffic on one leg, worse leg
[[goal]]
figure = "bench_cycles_per_packet_64b"
max = 4.0

# sustained 1,500-byte packets, all traffic on one leg, worse leg
[[goal]]
figure = "bench_cycles_per_packet_1500b"
max = 49.0

# march on all 27 memory instances
[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# one bearer's packets assigned on consecutive cycles by its bank
[[goal]]
figure = "bench_same_bearer_cycles_per_packet"
max = 1.0

# outline: four banks and the header partition at their starting utilization,
# channels of at most 12 um, the spine, and a die of about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 140000
