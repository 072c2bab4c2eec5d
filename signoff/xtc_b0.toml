# Revision B0, A1's function synthesized and laid out anew on the updated kit
include = ["signoff/xtc.limits.toml", "signoff/xtc_design.toml"]
design = "design_b0.json"

[vars]
build = "build"

[files]
synth = "$build/b0/synth/xtc.v"

# Updated kit from synthesis on: the withdrawn cells left out of the
# Liberty, and the raised wire capacitance in the extraction rules of each corner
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

[power]
workload = "test=workload"
