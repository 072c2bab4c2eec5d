# Power of revision B0 over an idle stretch. Run by make signoff-b0-idle.
include = ["signoff/xtc_b0.limits.toml", "signoff/xtc_design.toml", "signoff/xtc_b0_sources.toml"]
design = "design_b0.json"

[vars]
build = "build"

[files]
synth = "$build/b0/synth/xtc.v"
def = "$build/b0/layout/final.def"
gds = "$build/b0/layout/final.gds"

# Updated kit from synthesis on, as in signoff/xtc_b0.toml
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

# Power over the idle stretch of the idle run: clocks running, the corrector
# started and no event to correct. The run's idle section starts at 135.5 us
# and its event at 235.5 us.
[power]
workload = "test=idle"
from_ns = 140000
to_ns = 235000

# Idle power bound of release 1.3
[[goal]]
figure = "power_mw"
max = 55
