# Revision B0, A1's function synthesized and laid out anew on the updated kit
include = ["signoff/xtc_b0.limits.toml", "signoff/xtc_design.toml"]
design = "design_b0.json"

[vars]
build = "build"

# Until B0 has a layout, the logic checks read its synthesis netlist linked
# and written as a DEF (make b0).
[files]
synth = "$build/b0/synth/xtc.v"
def = "$build/b0/synth/linked.def"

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

# Scan chains before B0's layout. The scan stage stitches the chains at
# layout, so the synthesis netlist leaves scan_in unread and ties scan_out
# low. These two entries go with the first layout of B0.
[[allow]]
what = "unread_input"
names = ["scan_in[*]"]
reason = "Before layout the scan inputs reach no flip-flop: the chains are stitched by the layout's scan stage, and the logic checks read the synthesis netlist until B0 has a layout."

[[allow]]
what = "constant_output"
names = ["scan_out[*]"]
reason = "Before layout the scan outputs are tied low, as the RTL ties them: the chains are stitched by the layout's scan stage, and the logic checks read the synthesis netlist until B0 has a layout."

[power]
workload = "test=workload"
