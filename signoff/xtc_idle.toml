# Power of the frozen layout over an idle stretch: clocks running, the
# corrector started and no event to correct. Run by make signoff-idle.
include = ["signoff/xtc.limits.toml", "signoff/xtc_design.toml", "signoff/xtc_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/xtc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# The run's idle section starts at 135.5 us and its event at 235.5 us.
[power]
workload = "test=idle"
from_ns = 140000
to_ns = 235000

# Idle power bound of release 1.3
[[goal]]
figure = "power_mw"
max = 55
