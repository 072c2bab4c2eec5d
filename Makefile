# Suining-XTC build

THREADS := 4
LAYOUT_THREADS := 8
TOP := xtc
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# folders
BUILD := build
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
REPORT_DIR := $(LAYOUT_DIR)/reports
STAMP_DIR := $(BUILD)/flow/stamps
# The layout stages keep their stamps apart from synthesis, so that revision
# B0 runs the same stages on its own netlist, settings and folder.
LAYOUT_STAMP_DIR := $(STAMP_DIR)
SYNTH_DONE := $(STAMP_DIR)/synth.done

# sources
RTL := rtl/xtc_pkg.sv $(filter-out rtl/xtc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/xtc_func.sdc
SHIFT_SDC := constraints/xtc_shift.sdc
SDC_DIR := /opt/signoff
# The layout stages read A0's settings unless FLOW_CONFIG names another file.
FLOW_CONFIG ?= flow/config.tcl
FLOW_COMMON := flow/load.tcl $(sort flow/config.tcl $(FLOW_CONFIG)) flow/scan_cells.tcl $(LAYOUT_STAMP_DIR)/dont_use.txt
# The clock tree's settings go to its stage alone, so that their change reruns
# the flow from the clock tree and not from the floorplan.
CLOCK_CONFIG := flow/clock_config.tcl
export CLOCK_CONFIG

# kit views, the SRAM ones as run-time copies
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_SOURCES := $(SRAM_DIR)/lef/$(SRAM).lef $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SLOW_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIBS := $(SLOW_LIB) $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
FAST_LIBS := $(FAST_LIB) $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
LEFS := $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_DIR)/lef/sky130_fd_sc_hd.lef $(KIT_DIR)/$(SRAM).lef
PLATFORM_RC_FILE := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
RC_FILE := $(PLATFORM_RC_FILE)

# The antenna check reads the platform's LEF views, as sign-off does. The
# kit's cell LEF also counts a diode's area as gate area, which hid
# side-area violations on met4 from the router's own check.
PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(KIT_DIR)/$(SRAM).lef
RC_RULES_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_MIN := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM).gds
# Cells that neither synthesis nor repair may use: the probe and low-power
# cells, whose supply pins the grid does not reach, and and2_0, which breaks
# the npc.2 spacing rule against some left neighbours (buf_1, o21ai_1) where
# the router does not look.
DONT_USE := *lpflow* *probe_p_* *probec_p_* sky130_fd_sc_hd__and2_0

# Cells without a function. Fill, decap and tap cells have no signal pin, and
# an antenna diode only loads its net. The equivalence proofs fail unless these
# are exactly the cells that the checker leaves out.
PHYSICAL_CELLS := sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*
ANTENNA_CELLS := sky130_fd_sc_hd__diode_*

# Spare cells have no RTL counterpart: the equivalence proofs read a copy of
# the netlist without them.
SPARE_PREFIX := spare_

# layout stages
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(LAYOUT_DIR)/1_floorplan.odb
SCAN_DB := $(LAYOUT_DIR)/2_scan.odb
SCAN_DEF := $(LAYOUT_DIR)/2_scan.def
GRID_DB := $(LAYOUT_DIR)/3_grid.odb
PLACE_DB := $(LAYOUT_DIR)/4_place.odb
SPARE_DB := $(LAYOUT_DIR)/4_spares.odb
STITCH_DB := $(LAYOUT_DIR)/5_stitch.odb
STITCH_DEF := $(LAYOUT_DIR)/5_stitch.def
STITCH_NETLIST := $(LAYOUT_DIR)/5_stitch.v
CTS_DB := $(LAYOUT_DIR)/7_cts.odb
GROUTE_DB := $(LAYOUT_DIR)/8_groute.odb
ROUTE_DB := $(LAYOUT_DIR)/9_route.odb
ANTENNA_DB := $(LAYOUT_DIR)/10_antenna.odb
FINAL_DB := $(LAYOUT_DIR)/final.odb
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
LAYOUT_PICTURE := $(LAYOUT_DIR)/layout.png
PICTURE := $(LAYOUT_DIR)/placement.png
DOC_PICTURE := doc/layout.png

SPEF_DIR := $(LAYOUT_DIR)
ANTENNA_LIST := $(REPORT_DIR)/9_route_antennas.list

FLOW_EXPORTS := DONT_USE THREADS TOP SDC SHIFT_SDC RC_FILE RC_RULES_MAX RC_RULES_MIN LIBS FAST_LIBS LEFS NETLIST \
  REPORT_DIR SPEF_DIR ANTENNA_LIST
export $(FLOW_EXPORTS)

include tools/tools.mk

.PHONY: synth floorplan place cts groute route finish gds layout-timing layout-picture picture equiv \
  equiv-final check-floorplan clean FORCE

synth: $(STAMP_DIR)/synth.done
floorplan: $(LAYOUT_STAMP_DIR)/grid.done
place: $(LAYOUT_STAMP_DIR)/timing.done
cts: $(LAYOUT_STAMP_DIR)/cts.done
groute: $(LAYOUT_STAMP_DIR)/groute.done
route: $(LAYOUT_STAMP_DIR)/antenna.done
finish: $(LAYOUT_STAMP_DIR)/finish.done
gds: $(LAYOUT_STAMP_DIR)/gds.done
layout-timing: $(LAYOUT_STAMP_DIR)/final_timing.done
layout-picture: $(LAYOUT_STAMP_DIR)/layout_picture.done
picture: $(LAYOUT_STAMP_DIR)/picture.done
equiv: $(LAYOUT_STAMP_DIR)/equiv.done
equiv-final: $(LAYOUT_STAMP_DIR)/equiv_final.done

# A stage runs again when the content of its inputs changes, not their dates:
# the hash file is rewritten only when the sums differ.
define update_hash
@mkdir -p $(dir $@)
@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# the cells kept out of the layout stages, rewritten only when the list changes
$(LAYOUT_STAMP_DIR)/dont_use.txt: FORCE
	@mkdir -p $(LAYOUT_STAMP_DIR)
	@echo '$(DONT_USE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "dont_use.txt: list changed"; fi

$(foreach stage,floorplan scan grid place spares stitch timing cts groute route antenna finish final_timing,$(LAYOUT_STAMP_DIR)/$(stage).hash): \
  $(LAYOUT_STAMP_DIR)/dont_use.txt

# kit views
$(STAMP_DIR)/kit.hash: FORCE
	$(call update_hash,flow/kit/make_kit.py $(SRAM_SOURCES))
$(STAMP_DIR)/kit.done: $(STAMP_DIR)/kit.hash
	python3 flow/kit/make_kit.py --pdk-root $(PDK_ROOT) --out $(KIT_DIR)
	touch $@

# synthesis
$(STAMP_DIR)/synth.hash: $(STAMP_DIR)/kit.done FORCE
	$(call update_hash,$(SYNTH_SCRIPT) $(RTL) $(SDC) $(LIBS) $(LEFS),$(TOP) $(RTL) $(DONT_USE))
$(STAMP_DIR)/synth.done: $(STAMP_DIR)/synth.hash
	$(synthesize)
	touch $@

# floorplan, taps and pins
$(LAYOUT_STAMP_DIR)/floorplan.hash: $(SYNTH_DONE) FORCE
	$(call update_hash,flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(SDC) $(LIBS) $(LEFS) $(RC_FILE))
$(LAYOUT_STAMP_DIR)/floorplan.done: $(LAYOUT_STAMP_DIR)/floorplan.hash
	$(call layout_stage,flow/floorplan.tcl,,1_floorplan)
	touch $@

# scan flip-flops
$(LAYOUT_STAMP_DIR)/scan.hash: $(LAYOUT_STAMP_DIR)/floorplan.done FORCE
	$(call update_hash,flow/scan_swap.tcl $(FLOW_COMMON) $(FLOORPLAN_DB) $(SDC) $(LIBS) $(RC_FILE))
$(LAYOUT_STAMP_DIR)/scan.done: $(LAYOUT_STAMP_DIR)/scan.hash
	$(call layout_stage,flow/scan_swap.tcl,1_floorplan,2_scan)
	touch $@

# power grid
$(LAYOUT_STAMP_DIR)/grid.hash: $(LAYOUT_STAMP_DIR)/scan.done FORCE
	$(call update_hash,flow/pdn.tcl $(FLOW_COMMON) $(SCAN_DB) $(SDC) $(LIBS) $(RC_FILE))
$(LAYOUT_STAMP_DIR)/grid.done: $(LAYOUT_STAMP_DIR)/grid.hash
	$(call layout_stage,flow/pdn.tcl,2_scan,3_grid)
	touch $@

# global placement
$(LAYOUT_STAMP_DIR)/place.hash: $(LAYOUT_STAMP_DIR)/grid.done FORCE
	$(call update_hash,flow/global_place.tcl $(FLOW_COMMON) $(GRID_DB) $(SDC) $(LIBS) $(RC_FILE))
$(LAYOUT_STAMP_DIR)/place.done: $(LAYOUT_STAMP_DIR)/place.hash
	$(call layout_stage,flow/global_place.tcl,3_grid,4_place)
	touch $@

# spare cells, placed by region before the chains take their flip-flops
$(LAYOUT_STAMP_DIR)/spares.hash: $(LAYOUT_STAMP_DIR)/place.done FORCE
	$(call update_hash,flow/spare_cells.tcl flow/spare_plan.py $(FLOW_COMMON) $(PLACE_DB) $(LIBS))
$(LAYOUT_STAMP_DIR)/spares.done: $(LAYOUT_STAMP_DIR)/spares.hash
	$(call layout_stage,flow/spare_cells.tcl,4_place,4_spares)
	grep -E '^spare' $(LAYOUT_DIR)/4_spares.log
	touch $@

# scan chains by location
$(LAYOUT_STAMP_DIR)/stitch.hash: $(LAYOUT_STAMP_DIR)/spares.done FORCE
	$(call update_hash,flow/scan_stitch.tcl $(FLOW_COMMON) $(SPARE_DB) $(SDC) $(LIBS) $(RC_FILE))
$(LAYOUT_STAMP_DIR)/stitch.done: $(LAYOUT_STAMP_DIR)/stitch.hash
	$(call layout_stage,flow/scan_stitch.tcl,4_spares,5_stitch)
	touch $@

# placed timing
$(LAYOUT_STAMP_DIR)/timing.hash: $(LAYOUT_STAMP_DIR)/stitch.done FORCE
	$(call update_hash,flow/place_timing.tcl $(FLOW_COMMON) $(STITCH_DB) $(SDC) $(LIBS) $(RC_FILE))
$(LAYOUT_STAMP_DIR)/timing.done: $(LAYOUT_STAMP_DIR)/timing.hash
	$(call layout_stage,flow/place_timing.tcl,5_stitch,6_timing)
	cat $(REPORT_DIR)/place_wns.rpt
	touch $@

# Clock tree, then setup and hold repair of both modes at both corners. The
# hash takes CLOCK_STRUCTURE too, because the stage reads it from the environment.
$(LAYOUT_STAMP_DIR)/cts.hash: $(LAYOUT_STAMP_DIR)/stitch.done FORCE
	$(call update_hash,flow/clock_tree.tcl flow/clock_figures.tcl flow/clock_levels.tcl flow/clock_plan.py flow/liberty_tables.py $(CTS_HOOK) $(sort flow/clock_config.tcl $(CLOCK_CONFIG)) $(FLOW_COMMON) $(STITCH_DB) $(SDC) $(SHIFT_SDC) $(LIBS) $(FAST_LIBS) $(RC_FILE),$(CLOCK_STRUCTURE))
$(LAYOUT_STAMP_DIR)/cts.done: $(LAYOUT_STAMP_DIR)/cts.hash
	$(call layout_stage,flow/clock_tree.tcl,5_stitch,7_cts)
	cat $(REPORT_DIR)/cts_clock.rpt $(REPORT_DIR)/cts_wns.rpt
	touch $@

# global route, repair on its wires, antennas
$(LAYOUT_STAMP_DIR)/groute.hash: $(LAYOUT_STAMP_DIR)/cts.done FORCE
	$(call update_hash,flow/global_route.tcl $(FLOW_COMMON) $(CTS_DB) $(SDC) $(SHIFT_SDC) $(LIBS) $(FAST_LIBS) $(RC_FILE))
$(LAYOUT_STAMP_DIR)/groute.done: $(LAYOUT_STAMP_DIR)/groute.hash
	$(call layout_stage,flow/global_route.tcl,7_cts,8_groute)
	cat $(REPORT_DIR)/groute_wns.rpt
	touch $@

# decap and detailed route
$(LAYOUT_STAMP_DIR)/route.hash: $(LAYOUT_STAMP_DIR)/groute.done FORCE
	$(call update_hash,flow/detail_route.tcl $(FLOW_COMMON) $(GROUTE_DB) $(LAYOUT_DIR)/8_groute.guide $(SDC) $(SHIFT_SDC) $(LIBS) $(FAST_LIBS) $(RC_FILE))
$(LAYOUT_STAMP_DIR)/route.done: $(LAYOUT_STAMP_DIR)/route.hash
	$(call layout_stage,flow/detail_route.tcl,8_groute,9_route)
	grep -E '^route: ' $(LAYOUT_DIR)/9_route.log
	touch $@

# Antennas by the full rules of the technology LEF, side areas included, a
# buffer at each gate over a limit, and the check again
define antenna_check
LEFS="$(PLATFORM_LEFS)" INPUT_DEF=$(LAYOUT_DIR)/$(1).def ANTENNA_REPORT=$(REPORT_DIR)/$(1)_antennas.rpt \
  ANTENNA_LIST=$(REPORT_DIR)/$(1)_antennas.list $(2) \
  openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/antenna_check.tcl \
  > $(LAYOUT_DIR)/$(1)_antennas.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1)_antennas.log; exit 1; }
grep -E '^antenna: ' $(LAYOUT_DIR)/$(1)_antennas.log
endef

$(LAYOUT_STAMP_DIR)/antenna.hash: $(LAYOUT_STAMP_DIR)/route.done FORCE
	$(call update_hash,flow/antenna_check.tcl flow/antenna_fix.tcl $(FLOW_COMMON) $(ROUTE_DB) $(LAYOUT_DIR)/9_route.def $(PLATFORM_LEFS) \
	  $(SDC) $(SHIFT_SDC) $(LIBS) $(FAST_LIBS) $(RC_FILE))
$(LAYOUT_STAMP_DIR)/antenna.done: $(LAYOUT_STAMP_DIR)/antenna.hash
	$(call antenna_check,9_route)
	$(call layout_stage,flow/antenna_fix.tcl,9_route,10_antenna)
	grep -E '^(antenna|route): ' $(LAYOUT_DIR)/10_antenna.log
	$(call antenna_check,10_antenna,ANTENNA_STRICT=1)
	touch $@

# fill, final database, DEF and netlist
$(LAYOUT_STAMP_DIR)/finish.hash: $(LAYOUT_STAMP_DIR)/antenna.done FORCE
	$(call update_hash,flow/finish.tcl $(FLOW_COMMON) $(ANTENNA_DB) $(LIBS))
$(LAYOUT_STAMP_DIR)/finish.done: $(LAYOUT_STAMP_DIR)/finish.hash
	$(call layout_stage,flow/finish.tcl,10_antenna,final)
	touch $@

# GDS merged from the final DEF and the cells' layouts
$(LAYOUT_STAMP_DIR)/gds.hash: $(LAYOUT_STAMP_DIR)/finish.done FORCE
	$(call update_hash,scripts/merge_gds.py $(FINAL_DEF) $(LEFS) $(CELL_GDS) $(KLAYOUT_TECH))
$(LAYOUT_STAMP_DIR)/gds.done: $(LAYOUT_STAMP_DIR)/gds.hash
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) --tech $(KLAYOUT_TECH) --lef $(LEFS) \
	  --gds $(CELL_GDS) --top $(TOP) --out $(FINAL_GDS) > $(LAYOUT_DIR)/gds.log 2>&1 || { tail $(LAYOUT_DIR)/gds.log; exit 1; }
	cat $(LAYOUT_DIR)/gds.log
	touch $@

# Parasitics of a routed block from its DEF, in OpenROAD as sign-off extracts
# them: DEF, rules, log. The router's own extraction reads the clock at ss
# about 0.2 ns early (run 10). A SPEF that differs from the last one only in
# its date is kept, so that the stages that hash it do not run again.
define routed_parasitics
VIEW_LEFS="$(LEFS)" VIEW_DEF=$(1) VIEW_RC_RULES=$(2) VIEW_SPEF=$@.new \
  /usr/bin/time -f '%e s' -o $(basename $(3)).seconds \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/views/parasitics.tcl > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
if [ -f $@ ] && diff -q -I '^\*DATE ' $@ $@.new > /dev/null; then rm $@.new; touch $@; else mv $@.new $@; fi
endef

# routed parasitics, the largest capacitance for the slow scenes and the least for the fast ones
FINAL_SPEFS := $(SPEF_DIR)/final_max.spef $(SPEF_DIR)/final_min.spef
$(SPEF_DIR)/final_max.spef: $(LAYOUT_STAMP_DIR)/finish.done flow/views/parasitics.tcl $(FINAL_DEF) $(LEFS) $(RC_RULES_MAX)
	$(call routed_parasitics,$(FINAL_DEF),$(RC_RULES_MAX),$(SPEF_DIR)/final_max_spef.log)
$(SPEF_DIR)/final_min.spef: $(LAYOUT_STAMP_DIR)/finish.done flow/views/parasitics.tcl $(FINAL_DEF) $(LEFS) $(RC_RULES_MIN)
	$(call routed_parasitics,$(FINAL_DEF),$(RC_RULES_MIN),$(SPEF_DIR)/final_min_spef.log)

# timing of the routed block on those parasitics at both corners
$(LAYOUT_STAMP_DIR)/final_timing.hash: $(LAYOUT_STAMP_DIR)/finish.done $(FINAL_SPEFS) FORCE
	$(call update_hash,flow/final_timing.tcl flow/clock_figures.tcl $(FLOW_COMMON) $(FINAL_DB) $(FINAL_SPEFS) $(SDC) \
	  $(SHIFT_SDC) $(LIBS) $(FAST_LIBS) $(RC_FILE))
$(LAYOUT_STAMP_DIR)/final_timing.done: $(LAYOUT_STAMP_DIR)/final_timing.hash
	$(call layout_stage,flow/final_timing.tcl,final,final_timing)
	cat $(REPORT_DIR)/final_wns.rpt $(REPORT_DIR)/final_clock.rpt
	touch $@

# picture of the routed block
$(LAYOUT_STAMP_DIR)/layout_picture.hash: $(LAYOUT_STAMP_DIR)/finish.done FORCE
	$(call update_hash,flow/picture.tcl $(FINAL_DEF) $(LEFS))
$(LAYOUT_STAMP_DIR)/layout_picture.done: $(LAYOUT_STAMP_DIR)/layout_picture.hash
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(FINAL_DEF) PICTURE=$(LAYOUT_PICTURE) PICTURE_WIDTH=800 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(LAYOUT_DIR)/layout_picture.log 2>&1
	touch $@

# placement picture
$(LAYOUT_STAMP_DIR)/picture.hash: $(LAYOUT_STAMP_DIR)/stitch.done FORCE
	$(call update_hash,flow/picture.tcl $(STITCH_DEF) $(LEFS))
$(LAYOUT_STAMP_DIR)/picture.done: $(LAYOUT_STAMP_DIR)/picture.hash
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(STITCH_DEF) PICTURE=$(PICTURE) PICTURE_WIDTH=1200 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	touch $@

# equivalence of the placed netlist
$(LAYOUT_STAMP_DIR)/equiv.hash: $(LAYOUT_STAMP_DIR)/stitch.done FORCE
	$(call update_hash,$(STITCH_NETLIST) $(RTL) $(LIBS) $(SYNTH_DIR)/$(TOP).v $(EQUIV_FILES),$(TOP) $(RTL) $(PHYSICAL_CELLS) $(ANTENNA_CELLS))
$(LAYOUT_STAMP_DIR)/equiv.done: $(LAYOUT_STAMP_DIR)/equiv.hash
	$(call prove_equivalence,$(STITCH_NETLIST))
	touch $@

# equivalence of the final netlist, with clock tree, repair, diodes and fill
$(LAYOUT_STAMP_DIR)/equiv_final.hash: $(LAYOUT_STAMP_DIR)/finish.done FORCE
	$(call update_hash,$(FINAL_NETLIST) $(RTL) $(LIBS) $(SYNTH_DIR)/$(TOP).v $(EQUIV_FILES),$(TOP) $(RTL) $(PHYSICAL_CELLS) $(ANTENNA_CELLS))
$(LAYOUT_STAMP_DIR)/equiv_final.done: $(LAYOUT_STAMP_DIR)/equiv_final.hash
	$(call prove_equivalence,$(FINAL_NETLIST),$(LIBS),equiv_final)
	touch $@

# floorplan and scan targets of the placed design
check-floorplan: $(LAYOUT_STAMP_DIR)/stitch.done
	python3 scripts/check_floorplan.py --floorplan-def $(SCAN_DEF) --placed-def $(STITCH_DEF) \
	  --lef $(LEFS) --config $(FLOW_CONFIG) --utilization $(START_UTILIZATION) --aspect $(CORE_ASPECT)

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD)/equiv $(BUILD)/equiv_final $(BUILD)/equiv_eco $(STAMP_DIR) \
	  $(BUILD)/kit_update $(BUILD)/eco $(BUILD)/eco_check $(BUILD)/views $(BUILD)/a1 $(BUILD)/b0

FORCE:

# Own checks of the targets that sign-off does not measure. They read the
# placed design until the final layout replaces it in these variables.
OWN_DIR := $(BUILD)/ownchecks
CHECK_STAGE ?= $(LAYOUT_STAMP_DIR)/stitch.done
CHECK_NETLIST ?= $(STITCH_NETLIST)
CHECK_DEF ?= $(STITCH_DEF)
CHECK_RTL ?= $(RTL)
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_PARASITICS ?= $(BUILD)/signoff/$(TOP)/parasitics
CLOCK_LIB_DIR ?= $(CELL_DIR)/lib
CLOCK_MAX_INSERTION := 3.5
CLOCK_MAX_SKEW := 0.7
START_UTILIZATION := 45
# core width over height, least and most
CORE_ASPECT := 1.4 1.4

# the revision that the REVISION tie cells must read
REVISION := 0xA0

.PHONY: check-scan check-xprop check-revision check-clock check-utilization check-spares

# scan shift through every chain, then capture through the clock gates
check-scan: $(CHECK_STAGE)
	python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --lef $(LEFS) \
	  --simulator "$(SIMULATOR)" --work $(OWN_DIR)/scan

# control outputs known after reset, RTL and netlist
check-xprop: $(CHECK_STAGE)
	python3 scripts/check_xprop.py --rtl $(CHECK_RTL) --netlist $(CHECK_NETLIST) \
	  --simulator "$(SIMULATOR)" --work $(OWN_DIR)/xprop

# REVISION tie cells, their read path, a read over AHB and a planted swap of two ties
check-revision: $(CHECK_STAGE)
	python3 scripts/check_revision.py --netlist $(CHECK_NETLIST) --lef $(LEFS) --value $(REVISION) \
	  --simulator "$(SIMULATOR)" --work $(OWN_DIR)/revision

# insertion delay and skew of clk_core at every corner
# A layout before extraction can be measured with CLOCK_PARASITICS=estimate, and then fails.
check-clock: $(CHECK_STAGE)
	python3 scripts/check_clock.py --design $(CHECK_DEF) --lef $(LEFS) --sdc $(SDC) \
	  $(foreach corner,$(CLOCK_CORNERS),--corner $(corner) \
	  $(CLOCK_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib,$(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib \
	  $(if $(filter estimate,$(CLOCK_PARASITICS)),estimate,$(CLOCK_PARASITICS)/$(corner).spef)) \
	  --rc $(RC_FILE) --tool "$(LAYOUT_TOOL)" --work $(OWN_DIR)/clock \
	  --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW)

# Spare cells: reach of every kind, keep-outs, ties, and each spare where the
# stitch stage left it
SPARE_REACH := 250
SPARE_CHECK = python3 scripts/check_spares.py --reference $(STITCH_DEF) --lef $(LEFS) \
  --keepout $(REPORT_DIR)/spare_keepouts.txt --reach $(SPARE_REACH) --halo 20

check-spares: $(LAYOUT_STAMP_DIR)/gds.done
	$(SPARE_CHECK) --def $(FINAL_DEF) --table $(REPORT_DIR)/spares_{name}.csv $(SPARE_OPTIONS)

# utilization at the floorplan and at the end
check-utilization: $(CHECK_STAGE)
	python3 scripts/check_utilization.py --floorplan-def $(SCAN_DEF) --final-def $(CHECK_DEF) \
	  --lef $(LEFS) --target $(START_UTILIZATION)

# Continuous integration: cases up to date, bench with coverage and mutants,
# the flow through placement, equivalence, early sign-off and the floorplan check
CI_DIR := $(BUILD)/ci
CI_STEPS := ci-cases ci-signoff ci-place ci-equiv ci-early ci-floorplan ci-a1

.PHONY: check $(CI_STEPS)

# Each step in turn, a stamp of its outcome in a folder: steps, folder. A
# step that fails does not stop the others.
define run_steps
@mkdir -p $(2); rm -f $(2)/*.passed $(2)/*.failed
@for step in $(1); do \
  echo "== $$step"; \
  if $(MAKE) --no-print-directory $$step; then touch $(2)/$$step.passed; \
  else touch $(2)/$$step.failed; echo "$$step: FAILED"; fi; \
done
@passed=$$(ls $(2)/*.passed 2>/dev/null | wc -l); failed=$$(ls $(2)/*.failed 2>/dev/null | wc -l); \
  echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

check:
	$(call run_steps,$(CI_STEPS),$(CI_DIR))

# the committed cases equal what the model generates
ci-cases:
	python3 model/make_cases.py > $(CI_DIR)/cases.log
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# The sign-off command runs without the flow's exported variables, because
# the simulator's generated makefiles take LIBS as link libraries.
SIGNOFF := env $(foreach name,$(FLOW_EXPORTS),-u $(name)) signoff

ci-signoff:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff

ci-place: place

ci-equiv: equiv

ci-early: place
	$(SIGNOFF) run signoff/$(TOP).toml --early $(STITCH_DEF) --out $(CI_DIR)/early

ci-floorplan: check-floorplan

# revision A1's patch applied and synthesized, and its sign-off configurations read
ci-a1: a1-synth
	$(SIGNOFF) validate signoff/$(TOP)_a1.toml
	$(SIGNOFF) validate signoff/$(TOP)_a1_idle.toml

# Sign-off of the final layout: the whole sign-off run, then the own checks
# on the final netlist, with the parasitics that the run extracted, and its
# proof against the RTL. The ECO follows on the frozen layout, with its own
# configuration and the same own checks and proof on its netlist, the updated
# Liberty and the raised rules. Revision A1's steps on the ECO layout are
# added last, in eco/a1.mk.
SIGNOFF_STEPS := signoff-sources signoff-run equiv-final signoff-scan signoff-xprop signoff-revision signoff-clock \
  signoff-utilization eco-sources check-eco equiv-eco signoff-eco-run signoff-eco-scan signoff-eco-xprop \
  signoff-eco-revision signoff-eco-clock signoff-eco-utilization signoff-spares signoff-idle signoff-eco-idle
FINAL_CHECKS := CHECK_STAGE=$(STAMP_DIR)/gds.done CHECK_NETLIST=$(LAYOUT_DIR)/final.v CHECK_DEF=$(FINAL_DEF) \
  CLOCK_PARASITICS=$(BUILD)/signoff/$(TOP)/parasitics
ECO_CHECKS := CHECK_STAGE=$(STAMP_DIR)/eco_gds.done CHECK_NETLIST=$(BUILD)/eco/final.v CHECK_DEF=$(BUILD)/eco/final.def \
  CLOCK_PARASITICS=$(BUILD)/signoff/$(TOP)_eco/parasitics CLOCK_LIB_DIR=$(BUILD)/kit_update OWN_DIR=$(BUILD)/ownchecks_eco
SIGNOFF_DIR := $(BUILD)/signoff-steps

.PHONY: signoff $(SIGNOFF_STEPS)

signoff: gds eco
	$(call run_steps,$(SIGNOFF_STEPS),$(SIGNOFF_DIR))

# the committed feed points equal those of the final layout
signoff-sources: gds
	python3 scripts/power_sources.py $(FINAL_DEF) -o $(SIGNOFF_DIR)/xtc_sources.toml
	diff signoff/xtc_sources.toml $(SIGNOFF_DIR)/xtc_sources.toml

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, after a change that moves the figures
signoff-run: gds
	$(SIGNOFF) run signoff/$(TOP).toml -j $(LAYOUT_THREADS) $(SIGNOFF_FLAGS)

signoff-scan:
	$(MAKE) --no-print-directory check-scan $(FINAL_CHECKS)

signoff-xprop:
	$(MAKE) --no-print-directory check-xprop $(FINAL_CHECKS)

signoff-revision:
	$(MAKE) --no-print-directory check-revision $(FINAL_CHECKS)

signoff-clock:
	$(MAKE) --no-print-directory check-clock $(FINAL_CHECKS)

signoff-utilization:
	$(MAKE) --no-print-directory check-utilization $(FINAL_CHECKS)

# Power over the idle stretch of the idle run, against its bound. The goals
# of the limits also need the cycles per event, the outline and the period,
# which the design, bench, size, placement and slack checks measure.
IDLE_CHECKS := design,bench,size,placement,slack,power,goals

signoff-idle: gds
	$(SIGNOFF) run signoff/$(TOP)_idle.toml --only $(IDLE_CHECKS) --out $(BUILD)/signoff/$(TOP)_idle -j $(LAYOUT_THREADS)

signoff-eco-idle: eco
	$(SIGNOFF) run signoff/$(TOP)_eco_idle.toml --only $(IDLE_CHECKS) --out $(BUILD)/signoff/$(TOP)_eco_idle -j $(LAYOUT_THREADS)

signoff-eco-run: eco
	$(SIGNOFF) run signoff/$(TOP)_eco.toml -j $(LAYOUT_THREADS) $(SIGNOFF_FLAGS)

signoff-eco-scan:
	$(MAKE) --no-print-directory check-scan $(ECO_CHECKS)

signoff-eco-xprop:
	$(MAKE) --no-print-directory check-xprop $(ECO_CHECKS)

signoff-eco-revision:
	$(MAKE) --no-print-directory check-revision $(ECO_CHECKS)

signoff-eco-clock:
	$(MAKE) --no-print-directory check-clock $(ECO_CHECKS)

# spare cells of both final layouts
signoff-spares: gds eco
	mkdir -p $(BUILD)/spares
	$(SPARE_CHECK) --def $(FINAL_DEF) $(BUILD)/eco/final.def --table $(BUILD)/spares/spares_{name}.csv

signoff-eco-utilization:
	$(MAKE) --no-print-directory check-utilization $(ECO_CHECKS)

# the README's picture of the routed layout, made small
.PHONY: doc-picture
doc-picture: layout-picture
	convert $(LAYOUT_PICTURE) -resize 640x -colors 64 $(DOC_PICTURE)

# the kit update and its ECO on the frozen layout
include eco/eco.mk

# revision A1 on the ECO layout
include eco/a1.mk

# revision B0 on the updated kit
include b0/b0.mk

# hand-off views of the frozen design and the ECO
include flow/views.mk

# Clock tree diagnosis of the frozen layout at ss, with the kit's and the
# updated extraction rules, extracted as the views are
DIAG_DIR := $(BUILD)/diagnosis
DIAG_RECORD ?= $(DIAG_DIR)/clock_diagnosis.rst
DIAG_DEF ?= $(FINAL_DEF)
DIAG_MACRO_LIB := $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib

.PHONY: clock-diagnosis
clock-diagnosis: kit-update
	mkdir -p $(DIAG_DIR)
	VIEW_LEFS="$(LEFS)" VIEW_DEF=$(DIAG_DEF) VIEW_RC_RULES=$(RC_RULES_MAX) VIEW_SPEF=$(DIAG_DIR)/kit.spef \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/views/parasitics.tcl > $(DIAG_DIR)/kit_spef.log 2>&1
	VIEW_LEFS="$(LEFS)" VIEW_DEF=$(DIAG_DEF) VIEW_RC_RULES=$(BUILD)/kit_update/rules.openrcx.sky130A.max.calibre \
	  VIEW_SPEF=$(DIAG_DIR)/updated.spef \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/views/parasitics.tcl > $(DIAG_DIR)/updated_spef.log 2>&1
	TREE_LEFS="$(LEFS)" TREE_DEF=$(DIAG_DEF) TREE_SDC=$(SDC) TREE_CLOCK=clk_core TREE_SPEF=$(DIAG_DIR)/kit.spef \
	  TREE_LIBS="$(SLOW_LIB) $(DIAG_MACRO_LIB)" TREE_OUT=$(DIAG_DIR)/tree_kit.tsv \
	  $(subst {script},scripts/clock_tree_levels.tcl,$(LAYOUT_TOOL)) > $(DIAG_DIR)/tree_kit.log 2>&1
	TREE_LEFS="$(LEFS)" TREE_DEF=$(DIAG_DEF) TREE_SDC=$(SDC) TREE_CLOCK=clk_core TREE_SPEF=$(DIAG_DIR)/updated.spef \
	  TREE_LIBS="$(BUILD)/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib $(BUILD)/kit_update/sky130_fd_sc_hd__ss_100C_1v60_withdrawn.lib $(DIAG_MACRO_LIB)" \
	  TREE_OUT=$(DIAG_DIR)/tree_updated.tsv \
	  $(subst {script},scripts/clock_tree_levels.tcl,$(LAYOUT_TOOL)) > $(DIAG_DIR)/tree_updated.log 2>&1
	python3 scripts/clock_diagnosis.py --tree "Kit rules" $(DIAG_DIR)/tree_kit.tsv \
	  --tree "Updated rules" $(DIAG_DIR)/tree_updated.tsv --output $(DIAG_RECORD)

# Budget of the core clock tree, level by level, from the leaves that the
# clock tree stage planned on: at ss with the kit's Liberty and the wire
# capacitance per um of release 1.0's extracted trunk, and with the updated
# Liberty and rules for the ECO. Each budget is set beside the built tree: at
# the clock tree stage by the flow's own estimate, and routed as
# clock-diagnosis extracts it (run that first).
BUDGET_RECORD ?= runs/16_clock_budget_tables.rst
BUDGET_WIRE_KIT := 0.00016
BUDGET_WIRE_UPDATED := 0.000175
TYPICAL_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: clock-budget
clock-budget: $(LAYOUT_STAMP_DIR)/cts.done kit-update
	mkdir -p $(DIAG_DIR)
	TREE_LEFS="$(LEFS)" TREE_DEF=$(LAYOUT_DIR)/7_cts.def TREE_SDC=$(SDC) TREE_CLOCK=clk_core TREE_SPEF=estimate \
	  TREE_RC=$(RC_FILE) TREE_SIGNAL_LAYERS=met1-met4 TREE_CLOCK_LAYERS=met3-met4 \
	  TREE_LIBS="$(SLOW_LIB) $(DIAG_MACRO_LIB)" TREE_OUT=$(DIAG_DIR)/tree_stage.tsv \
	  $(subst {script},scripts/clock_tree_levels.tcl,$(LAYOUT_TOOL)) > $(DIAG_DIR)/tree_stage.log 2>&1
	python3 scripts/clock_budget.py --ends $(REPORT_DIR)/clock_levels_ends.tsv \
	  --options $(REPORT_DIR)/clock_levels_options.txt \
	  --budget "kit" $(SLOW_LIB) $(TYPICAL_LIB) $(BUDGET_WIRE_KIT) \
	  --budget "updated" $(BUILD)/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    $(BUILD)/kit_update/sky130_fd_sc_hd__tt_025C_1v80.lib $(BUDGET_WIRE_UPDATED) \
	  --built "kit" "clock tree stage, flow estimate" $(DIAG_DIR)/tree_stage.tsv \
	  --built "kit" "routed, kit rules" $(DIAG_DIR)/tree_kit.tsv \
	  --built "updated" "routed, updated rules" $(DIAG_DIR)/tree_updated.tsv \
	  --output $(BUDGET_RECORD)
