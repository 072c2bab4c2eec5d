# Power of the ECO of the kit update over an idle stretch. Run by make signoff-eco-idle.
include = ["signoff/xtc.limits.toml", "signoff/xtc_design.toml", "signoff/xtc_eco_sources.toml"]
design = "design.json"

# The build folder and the frozen layout that the ECO starts from
[vars]
build = "build"
frozen = "build/layout"

[files]
synth = "$build/synth/xtc.v"
def = "$build/eco/final.def"
gds = "$build/eco/final.gds"

# Updated kit: the withdrawn cells left out of the Liberty, and the raised
# wire capacitance in the extraction rules of each corner
[[corner]]
name = "ss_100C_1v60"
lib = ["$build/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx = "$build/kit_update/rules.openrcx.sky130A.max.calibre"

# The typical corner also reads the withdrawn cells alone, because the netlist
# of the frozen layout is read with its functions, and [frozen] logic compares
# the two by them. No cell of the ECO's layout is among them (scripts/check_eco.py).
[[corner]]
name = "tt_025C_1v80"
lib = ["$build/kit_update/sky130_fd_sc_hd__tt_025C_1v80.lib"]
extra_lib = ["$build/kit_update/sky130_fd_sc_hd__tt_025C_1v80_withdrawn.lib"]
rcx = "$build/kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = ["$build/kit_update/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx = "$build/kit_update/rules.openrcx.sky130A.min.calibre"

# What the ECO keeps of the frozen layout
[frozen]
start = "$frozen/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]

# Power over the idle stretch of signoff/xtc_idle.toml: clocks running, the
# corrector started and no event to correct. The run's idle section starts at
# 135.5 us and its event at 235.5 us.
[power]
workload = "test=idle"
from_ns = 140000
to_ns = 235000

# Idle power bound of release 1.3
[[goal]]
figure = "power_mw"
max = 55
