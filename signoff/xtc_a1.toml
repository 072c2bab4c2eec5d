# Revision A1, a metal-only change of the ECO layout
include = ["signoff/xtc.limits.toml", "signoff/xtc_design.toml", "signoff/xtc_eco_sources.toml"]
design = "design_a1.json"

[vars]
build = "build"

[files]
synth = "$build/a1/synth/xtc.v"
def = "$build/a1/layout/final.def"
gds = "$build/a1/layout/final.gds"

# Updated kit, as for the ECO: the withdrawn cells left out of the Liberty,
# and the raised wire capacitance in the extraction rules of each corner
[[corner]]
name = "ss_100C_1v60"
lib = ["$build/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx = "$build/kit_update/rules.openrcx.sky130A.max.calibre"

# The typical corner reads the withdrawn cells alone too, so that the corners
# are exactly the ECO's. No cell of A1's layout is among them (make check-a1).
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

# The grid is the ECO's, so are its feed points (make a1-sources).
[power]
workload = "test=workload"

# Workload power bound of release 1.3
[[goal]]
figure = "power_mw"
max = 125
