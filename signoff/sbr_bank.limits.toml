# Bearer bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 42000                      # twice the bank's estimate of 21,000 cells

[limits]
ir_drop_pct = 0.5                  # partition share of the 3% static drop budget; the top has 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# memory power estimates for static IR drop
[power]
macro_mw = { fakeram7_128x64 = 3.0, fakeregfile_128x64 = 3.0, fakeram7_64x256 = 5.0 }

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

# outline at 52% starting utilization of the frozen netlist, with row and
# track rounding
[[goal]]
figure = "die_area_um2"
max = 18000
