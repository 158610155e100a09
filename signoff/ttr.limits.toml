# Rivanna-TTR sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# static drop is computed with these macro powers
[power]
macro_mw.fakeram_256x128 = 1.8
macro_mw.fakeram7_256x32 = 0.7

# core clock, 1.0625 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

# fabric clock, 500 MHz, asynchronous to the core clock
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# stream from the adjacent parser
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.376]

# descriptor to the distant forwarding stage
[[timing.port]]
name = "desc_*"
modes = ["func"]
output_ns = [0.0, 0.470]

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# one packet every two cycles, from the workload's FIGURE mpps
[[goal]]
figure = "bench_mpps"
min = 531.0

# last header beat to descriptor valid, from FIGURE latency_cycles
[[goal]]
figure = "bench_latency_cycles"
max = 26
