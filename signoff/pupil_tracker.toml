# Pupil tracker sign-off configuration

include = ["signoff/pupil_tracker.limits.toml", "signoff/logic.toml", "signoff/coverage.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The layout under test, which -D layout=... can point at an earlier stage
[vars]
layout = "build/pupil_tracker/7_final"
# The bench run whose activity gives power, which -D power_run=... can change
power_run = "test=workload"

[files]
synth = "build/pupil_tracker/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Modes, each with its own SDC
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# In scan test, test_mode routes rst_n around its synchronizer, so the
# tester drives it as a clk input at 40% of the period, like the scan ports
[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

# Macros with the project's plain-write models
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement, so the RTL only declares the scan ports"

[power]
workload = "$power_run"
# Count power over the steady saccade traffic only. The window opens at 2630 ns,
# when the first batch closes and the solver starts, and closes at 22646 ns, when
# the last event is taken. Power-up and the initialization pass end at 2116 ns.
from_ns = 2630
to_ns = 22646
