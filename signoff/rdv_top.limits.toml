kind = "block"
kit = "asap7"               # corners SS (0.63 V, 100 C), TT and FF by the kit's default
cells = 34000               # twice the 17,000-cell estimate of the top's own logic

# LIMITS
# The static-drop budget is 3% on VDD and VSS at 1.25 times the power-virus load.
# Drop is linear in current, so that is 2.4% at the simulated virus load, shared
# as 1.8% at the top and 0.6% in the partition.
[limits]
derate_percent = 5
ir_drop_pct = 1.8

[timing]
max_delay_ns = 1.0          # asynchronous reset input

# ROUTING
# M8 and M9 carry power only.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM POWER
# The SRAM model carries no power.
[power]
macro_mw.fakeram_256x64 = 2.2

# CLOCKS
# Core clock
[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, asynchronous to the core clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
# Outside delay against the mean clock arrival at the registers. A stream's
# budget holds for both directions of its handshake.

# Header in, west edge
[[timing.port]]
name = "hdr_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Verdict out, east edge
[[timing.port]]
name = "verdict_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Slow path out, north edge
[[timing.port]]
name = "slowpath_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Other ports on the core clock
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# GOALS
# One header a cycle sustained on the workload, from 'FIGURE headers_per_cycle N'
[[goal]]
figure = "bench_headers_per_cycle"
min = 1.0

# Header-in to verdict-out without contention, from 'FIGURE latency_cycles N'
# in each run that measures it
[[goal]]
figure = "bench_max_latency_cycles"
max = 12
