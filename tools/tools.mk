# Tool commands

SYNTH_SCRIPT := tools/synth.tcl
CTS_HOOK := tools/hooks/clock_tree.tcl
export CTS_HOOK

# laypnr's check_routability for the congestion map. Its table counts the
# detailed routing violations expected at each crowded place, so the map's
# colours start at 1, 10 and 50 of them.
CONGESTION_HOOK := tools/hooks/congestion_map.tcl
export CONGESTION_HOOK
CONGESTION_CLASSES := 1 10 50

# synthesis into $(SYNTH_DIR)
define synthesize
mkdir -p $(SYNTH_DIR)
THREADS=$(THREADS) TOP=$(TOP) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SDC) SDC_DIR=$(SDC_DIR) \
  SYNTH_LIBS="$(LIBS)" SYNTH_LEFS="$(LEFS)" DONT_USE="$(DONT_USE)" SYNTH_DIR=$(SYNTH_DIR) \
  /usr/bin/time -f '%e s' -o $(SYNTH_DIR)/synth.seconds \
  gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log
endef

# one layout stage: script, stage read, stage written; a constraint that matches nothing fails it
define layout_stage
mkdir -p $(LAYOUT_DIR) $(REPORT_DIR)
$(if $(2),INPUT_DB=$(LAYOUT_DIR)/$(2).odb) OUTPUT_DB=$(LAYOUT_DIR)/$(3).odb OUTPUT_DEF=$(LAYOUT_DIR)/$(3).def \
  OUTPUT_NETLIST=$(LAYOUT_DIR)/$(3).v THREADS=$(LAYOUT_THREADS) /usr/bin/time -f '%e s' -o $(LAYOUT_DIR)/$(3).seconds \
  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(LAYOUT_DIR)/$(3).log 2>&1 \
  || { tail -30 $(LAYOUT_DIR)/$(3).log; exit 1; }
if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' $(LAYOUT_DIR)/$(3).log; then \
  echo "$(3): a constraint matches nothing"; exit 1; fi
endef

# Equivalence of a netlist to the RTL: netlist, libraries (LIBS if empty),
# folder under $(BUILD) (equiv if empty), used spares (none if empty), RTL
# files (RTL if empty), synthesis folder of the hints (SYNTH_DIR if empty).
# The RTL ties the scan outputs low,
# so both lose them. The checker leaves out cells without pins and lets off
# cells that only load a net, so the report must show exactly the netlist's
# PHYSICAL_CELLS and ANTENNA_CELLS there. Registers are compared one to one
# from the first cycle. The clock tree gives each few leaves behind a clock
# gate a copy of the gate; the checker takes each copy as the RTL's gate and
# assumes that the copies power up alike (cloned_gates). Spare cells have no
# RTL counterpart, so the checker reads a copy without them, in which each
# spare flip-flop's chain link is joined across. A used spare stays in the
# copy as an ordinary cell, and a used flip-flop keeps its chain link. The
# checker pairs registers by what they do and not by name, so a used
# flip-flop keeps its spare name; the report only confirms that the register
# it implements is one of the reference.
define prove_equivalence
@echo "equivalence: $(1) against the RTL"
@set -e; dir=$$(readlink -f $(BUILD))/$(or $(3),equiv); rm -rf $$dir; mkdir -p $$dir/in; \
gatesyn ref --top $(TOP) $(foreach lib,$(LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $$dir/in/findings.txt -o $$dir/in/ref.v $(or $(5),$(RTL)) > $$dir/ref.log 2>&1; \
sed -e '/^ *scan_out,$$/d' -e 's/, scan_out);$$/);/' -e 's/^\( *\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' \
  $(1) > $$dir/net_all.v; \
python3 $(CURDIR)/scripts/netlist_without_spares.py $$dir/net_all.v --prefix $(SPARE_PREFIX) --output $$dir/in/net.v \
  $(if $(4),--used $(abspath $(4))) > $$dir/spares.log || { cat $$dir/spares.log; exit 1; }; cat $$dir/spares.log; \
spares=$$(sed -n 's/^spares: \([0-9]*\) spare cells taken out.*/\1/p' $$dir/spares.log); \
$(if $(4),kept=$$(sed -n 's/^spares: \([0-9]*\) used spares kept.*/\1/p' $$dir/spares.log);) \
cp -r $(or $(6),$(SYNTH_DIR))/stages $$dir/in/stages; \
libs=$$(readlink -f $(or $(2),$(LIBS)) | sed "s/.*/'&'/" | paste -sd, -); \
printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" "liberty_files: [$$libs]" \
  "registers: paired" "coarse_cells: true" "clock: ['clk_core', 'hclk']" \
  "control_rule: off" "cloned_gates: allow" "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: 1800" \
  "threads: $(THREADS)" "report_json: 'report.json'" > $$dir/job.yaml; \
cd $$dir && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }; \
python3 $(CURDIR)/tools/equiv_report.py report.json --netlist in/net.v --spares $${spares:-0} \
  $(if $(4),--used $(abspath $(4)) --kept $${kept:-0} --reference in/ref.v) \
  --physical $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') --antenna $(foreach cell,$(ANTENNA_CELLS),'$(cell)')
endef
EQUIV_FILES := tools/tools.mk tools/equiv_report.py scripts/netlist_without_spares.py

# simulation in four states with the kit's cell and SRAM models, for scripts/check_*.py
# The checks fill in {files}, {top} and {args}.
SIMULATOR = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(THREADS) \
  $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v $(SRAM_DIR)/verilog/$(SRAM).v \
  {files} --top {top} {args}

# an OpenROAD script in the layout tool, for scripts/check_clock.py, which fills in {script}
LAYOUT_TOOL = laypnr -threads $(THREADS) -no_splash -exit {script}

# Hand-off views

# one script of the views in the layout tool: script, log; the script reads
# its inputs from the environment, and a constraint that matches nothing fails it
define view_session
/usr/bin/time -f '%e s' -o $(basename $(2)).seconds \
  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' $(2); then echo "$(notdir $(2)): a constraint matches nothing"; exit 1; fi
endef
