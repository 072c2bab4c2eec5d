# Power of revision A1 over an idle stretch. Run by make signoff-a1-idle.
include = ["signoff/xtc.limits.toml", "signoff/xtc_design.toml", "signoff/xtc_eco_sources.toml"]
design = "design_a1.json"

[vars]
build = "build"

[files]
synth = "$build/a1/synth/xtc.v"
def = "$build/a1/layout/final.def"
gds = "$build/a1/layout/final.gds"

# Updated kit, as for the ECO
[[corner]]
name = "ss_100C_1v60"
lib = ["$build/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx = "$build/kit_update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = ["$build/kit_update/sky130_fd_sc_hd__tt_025C_1v80.lib"]
extra_lib = ["$build/kit_update/sky130_fd_sc_hd__tt_025C_1v80_withdrawn.lib"]
rcx = "$build/kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = ["$build/kit_update/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx = "$build/kit_update/rules.openrcx.sky130A.min.calibre"

[frozen]
start = "$build/eco/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "A1 is made from the ECO layout by metal alone. Every cell keeps its name, master, place and orientation, so the base layers, the clock tree and the ports are the ECO's. The patch is routed on li1 to met3, so via3 to met5, which carry the grid and the long routes, are held as they are."

# Power over the idle stretch of the idle run: clocks running, the corrector
# started and no event to correct. The run's idle section starts at 135.5 us
# and its event at 235.5 us.
[power]
workload = "test=idle"
from_ns = 140000
to_ns = 235000
