include = "signoff/rdv_part.limits.toml"
design = "designs/rdv_part.json"

# Power and drop are signed off at SS in the main run, and at FF by a second
# run of this configuration with -D power_corner=FF.
[vars]
power_corner = "SS"

[files]
synth = "build/rdv_part/1_synth.v"
odb = "build/rdv_part/6_final.odb"
gds = "build/rdv_part/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/rdv_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rdv_part_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/rdv_part_bist.sdc"]

# SRAM
# The kit's model ORs writes into the word, so the testbench's own model
# stands in for it.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# PORT BUDGETS
# Every partition pin meets a flop in the top's west or east strip across
# the 12 um channel. An input arrives after the top flop's clock-to-output
# (80 ps at SS), up to 300 um of repeated wire at 0.5 ps/um (150 ps), the
# channel repeater and pin buffer (40 ps) and 60 ps of clock arrival
# difference between the levels: 350 ps, leaving 620 ps inside to a flop
# near the pin. Outputs leave straight from flops (120 ps with the pin
# buffer), while the top needs the same 190 ps of wire and about 300 ps of
# dispatch logic behind req_ready: 600 ps outside.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.60]

# Every port in scan shift, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# A channel repeater drives each input and loads each output.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after placement; scan_out is tied low in the RTL"

# POWER
# The partition is tested where it stands in the top's testbench.
[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
mode = "func"
corner = "$power_corner"
