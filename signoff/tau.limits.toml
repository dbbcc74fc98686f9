kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_128x64 = 1.0 }
# Power and IR drop are judged at operating activity: over the workload's event stream, from the
# first tower word of its first event (FIGURE stream_from_ns) to the last tau word of its last
# event (FIGURE stream_to_ns), not over the register-port set-up before it.
from_ns = "stream_from_ns"
to_ns = "stream_to_ns"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = ["tower_*"]
modes = ["func"]
input_ns = [0.0, 0.357]

[[timing.port]]
name = ["tau_*"]
modes = ["func"]
output_ns = [0.0, 0.402]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_event_cycles"
max = 168

[[goal]]
figure = "bench_latency_cycles"
max = 28

# OUTLINE
# The frozen RTL's routed cells, taps and macros (14,971 um2) at 52% utilisation,
# 1.4:1 with the long side east-west: core 200.556 x 143.64 um, die 202.752 x 145.8 um.
[[goal]]
figure = "die_area_um2"
max = 29600
