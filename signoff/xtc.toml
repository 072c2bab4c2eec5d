include = ["signoff/xtc.limits.toml", "signoff/xtc_design.toml", "signoff/xtc_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/xtc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Power
# The feed points at the ends of the met5 straps are in signoff/xtc_sources.toml,
# generated from the final layout by scripts/power_sources.py.
[power]
workload = "test=workload"

# Workload power bound of release 1.3
[[goal]]
figure = "power_mw"
max = 125
