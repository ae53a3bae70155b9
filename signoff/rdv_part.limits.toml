kind = "block"
kit = "asap7"               # corners SS (0.63 V, 100 C), TT and FF by the kit's default
cells = 44000               # twice the 22,000-cell estimate

# LIMITS
# The static-drop budget is 3% on VDD and VSS at 1.25 times the power-virus load.
# Drop is linear in current, so that is 2.4% at the simulated virus load, shared
# as 0.6% in the partition and 1.8% at the top.
[limits]
derate_percent = 5
ir_drop_pct = 0.6

# ROUTING
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM POWER
# The SRAM model carries no power.
[power]
macro_mw.fakeram_256x128 = 4.0

# CLOCKS
# Core clock
[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
