# Revision B0, A1's function synthesized and laid out anew on the updated kit
include = ["signoff/xtc_b0.limits.toml", "signoff/xtc_design.toml", "signoff/xtc_b0_sources.toml"]
design = "design_b0.json"

[vars]
build = "build"

[files]
synth = "$build/b0/synth/xtc.v"
def = "$build/b0/layout/final.def"
gds = "$build/b0/layout/final.gds"

# Updated kit from synthesis on: the withdrawn cells left out of the
# Liberty, and the raised wire capacitance in the extraction rules of each corner
[[corner]]
name = "ss_100C_1v60"
lib = ["$build/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx = "$build/kit_update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = ["$build/kit_update/sky130_fd_sc_hd__tt_025C_1v80.lib"]
rcx = "$build/kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = ["$build/kit_update/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx = "$build/kit_update/rules.openrcx.sky130A.min.calibre"

# Power
# The feed points at the ends of the met5 straps are in signoff/xtc_b0_sources.toml,
# generated from B0's final layout by scripts/power_sources.py.
[power]
workload = "test=workload"

# Workload power bound of release 1.3
[[goal]]
figure = "power_mw"
max = 125
