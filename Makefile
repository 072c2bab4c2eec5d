# Suining-XTC build

THREADS := 4
LAYOUT_THREADS := 8
TOP := xtc
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# folders
BUILD := build
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
REPORT_DIR := $(LAYOUT_DIR)/reports
STAMP_DIR := $(BUILD)/flow/stamps

# sources
RTL := rtl/xtc_pkg.sv $(filter-out rtl/xtc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/xtc_func.sdc
SDC_DIR := /opt/signoff
FLOW_COMMON := flow/load.tcl flow/config.tcl flow/scan_cells.tcl

# kit views, the SRAM ones as run-time copies
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_SOURCES := $(SRAM_DIR)/lef/$(SRAM).lef $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SLOW_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIBS := $(SLOW_LIB) $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
LEFS := $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_DIR)/lef/sky130_fd_sc_hd.lef $(KIT_DIR)/$(SRAM).lef
RC_FILE := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
DONT_USE := *lpflow* *probe_p_*

# layout stages
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(LAYOUT_DIR)/1_floorplan.odb
SCAN_DB := $(LAYOUT_DIR)/2_scan.odb
SCAN_DEF := $(LAYOUT_DIR)/2_scan.def
GRID_DB := $(LAYOUT_DIR)/3_grid.odb
PLACE_DB := $(LAYOUT_DIR)/4_place.odb
STITCH_DB := $(LAYOUT_DIR)/5_stitch.odb
STITCH_DEF := $(LAYOUT_DIR)/5_stitch.def
STITCH_NETLIST := $(LAYOUT_DIR)/5_stitch.v
PICTURE := doc/placement.png

export THREADS TOP SDC RC_FILE LIBS LEFS NETLIST REPORT_DIR

include tools/tools.mk

.PHONY: synth floorplan place picture equiv check-floorplan clean FORCE

synth: $(STAMP_DIR)/synth.done
floorplan: $(STAMP_DIR)/grid.done
place: $(STAMP_DIR)/timing.done
picture: $(STAMP_DIR)/picture.done
equiv: $(STAMP_DIR)/equiv.done

# A stage runs again when the content of its inputs changes, not their dates:
# the hash file is rewritten only when the sums differ.
define update_hash
@mkdir -p $(STAMP_DIR)
@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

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
$(STAMP_DIR)/floorplan.hash: $(STAMP_DIR)/synth.done FORCE
	$(call update_hash,flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(SDC) $(LIBS) $(LEFS) $(RC_FILE))
$(STAMP_DIR)/floorplan.done: $(STAMP_DIR)/floorplan.hash
	$(call layout_stage,flow/floorplan.tcl,,1_floorplan)
	touch $@

# scan flip-flops
$(STAMP_DIR)/scan.hash: $(STAMP_DIR)/floorplan.done FORCE
	$(call update_hash,flow/scan_swap.tcl $(FLOW_COMMON) $(FLOORPLAN_DB) $(SDC) $(LIBS) $(RC_FILE))
$(STAMP_DIR)/scan.done: $(STAMP_DIR)/scan.hash
	$(call layout_stage,flow/scan_swap.tcl,1_floorplan,2_scan)
	touch $@

# power grid
$(STAMP_DIR)/grid.hash: $(STAMP_DIR)/scan.done FORCE
	$(call update_hash,flow/pdn.tcl $(FLOW_COMMON) $(SCAN_DB) $(SDC) $(LIBS) $(RC_FILE))
$(STAMP_DIR)/grid.done: $(STAMP_DIR)/grid.hash
	$(call layout_stage,flow/pdn.tcl,2_scan,3_grid)
	touch $@

# global placement
$(STAMP_DIR)/place.hash: $(STAMP_DIR)/grid.done FORCE
	$(call update_hash,flow/global_place.tcl $(FLOW_COMMON) $(GRID_DB) $(SDC) $(LIBS) $(RC_FILE))
$(STAMP_DIR)/place.done: $(STAMP_DIR)/place.hash
	$(call layout_stage,flow/global_place.tcl,3_grid,4_place)
	touch $@

# scan chains by location
$(STAMP_DIR)/stitch.hash: $(STAMP_DIR)/place.done FORCE
	$(call update_hash,flow/scan_stitch.tcl $(FLOW_COMMON) $(PLACE_DB) $(SDC) $(LIBS) $(RC_FILE))
$(STAMP_DIR)/stitch.done: $(STAMP_DIR)/stitch.hash
	$(call layout_stage,flow/scan_stitch.tcl,4_place,5_stitch)
	touch $@

# placed timing
$(STAMP_DIR)/timing.hash: $(STAMP_DIR)/stitch.done FORCE
	$(call update_hash,flow/place_timing.tcl $(FLOW_COMMON) $(STITCH_DB) $(SDC) $(LIBS) $(RC_FILE))
$(STAMP_DIR)/timing.done: $(STAMP_DIR)/timing.hash
	$(call layout_stage,flow/place_timing.tcl,5_stitch,6_timing)
	cat $(REPORT_DIR)/place_wns.rpt
	touch $@

# placement picture
$(STAMP_DIR)/picture.hash: $(STAMP_DIR)/stitch.done FORCE
	$(call update_hash,flow/picture.tcl $(STITCH_DEF) $(LEFS))
$(STAMP_DIR)/picture.done: $(STAMP_DIR)/picture.hash
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(STITCH_DEF) PICTURE=$(PICTURE) PICTURE_WIDTH=1200 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	touch $@

# equivalence of the placed netlist
$(STAMP_DIR)/equiv.hash: $(STAMP_DIR)/stitch.done FORCE
	$(call update_hash,$(STITCH_NETLIST) $(RTL) $(LIBS) $(SYNTH_DIR)/$(TOP).v,$(TOP) $(RTL))
$(STAMP_DIR)/equiv.done: $(STAMP_DIR)/equiv.hash
	$(call prove_equivalence,$(STITCH_NETLIST))
	touch $@

# floorplan and scan targets of the placed design
check-floorplan: $(STAMP_DIR)/stitch.done
	python3 scripts/check_floorplan.py --floorplan-def $(SCAN_DEF) --placed-def $(STITCH_DEF) \
	  --lef $(LEFS) --config flow/config.tcl

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD)/equiv $(STAMP_DIR)

FORCE:

# Own checks of the targets that sign-off does not measure. They read the
# placed design until the final layout replaces it in these variables.
OWN_DIR := $(BUILD)/ownchecks
CHECK_STAGE ?= $(STAMP_DIR)/stitch.done
CHECK_NETLIST ?= $(STITCH_NETLIST)
CHECK_DEF ?= $(STITCH_DEF)
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_PARASITICS ?= $(BUILD)/signoff/$(TOP)/parasitics
CLOCK_MAX_INSERTION := 3.5
CLOCK_MAX_SKEW := 0.7
START_UTILIZATION := 45

.PHONY: check-scan check-xprop check-clock check-utilization

# scan shift through every chain
check-scan: $(CHECK_STAGE)
	python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --lef $(LEFS) \
	  --simulator "$(SIMULATOR)" --work $(OWN_DIR)/scan

# control outputs known after reset, RTL and netlist
check-xprop: $(CHECK_STAGE)
	python3 scripts/check_xprop.py --rtl $(RTL) --netlist $(CHECK_NETLIST) \
	  --simulator "$(SIMULATOR)" --work $(OWN_DIR)/xprop

# insertion delay and skew of clk_core at every corner
# A layout before extraction can be measured with CLOCK_PARASITICS=estimate, and then fails.
check-clock: $(CHECK_STAGE)
	python3 scripts/check_clock.py --design $(CHECK_DEF) --lef $(LEFS) --sdc $(SDC) \
	  $(foreach corner,$(CLOCK_CORNERS),--corner $(corner) \
	  $(CELL_DIR)/lib/sky130_fd_sc_hd__$(corner).lib,$(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib \
	  $(if $(filter estimate,$(CLOCK_PARASITICS)),estimate,$(CLOCK_PARASITICS)/$(corner).spef)) \
	  --rc $(RC_FILE) --tool "$(LAYOUT_TOOL)" --work $(OWN_DIR)/clock \
	  --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW)

# utilization at the floorplan and at the end
check-utilization: $(CHECK_STAGE)
	python3 scripts/check_utilization.py --floorplan-def $(SCAN_DEF) --final-def $(CHECK_DEF) \
	  --lef $(LEFS) --target $(START_UTILIZATION)

# Continuous integration: cases up to date, bench with coverage and mutants,
# the flow through placement, equivalence, early sign-off and the floorplan check
CI_DIR := $(BUILD)/ci
CI_STEPS := ci-cases ci-signoff ci-place ci-equiv ci-early ci-floorplan

.PHONY: check $(CI_STEPS)

check:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.passed $(CI_DIR)/*.failed
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then touch $(CI_DIR)/$$step.passed; \
	  else touch $(CI_DIR)/$$step.failed; echo "$$step: FAILED"; fi; \
	done
	@passed=$$(ls $(CI_DIR)/*.passed 2>/dev/null | wc -l); failed=$$(ls $(CI_DIR)/*.failed 2>/dev/null | wc -l); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the committed cases equal what the model generates
ci-cases:
	python3 model/make_cases.py > $(CI_DIR)/cases.log
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# The sign-off command runs without the flow's exported variables, because
# the simulator's generated makefiles take LIBS as link libraries.
SIGNOFF := env -u LIBS -u LEFS -u SDC -u NETLIST -u TOP -u THREADS -u REPORT_DIR -u RC_FILE signoff

ci-signoff:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff

ci-place: place

ci-equiv: equiv

ci-early: place
	$(SIGNOFF) run signoff/$(TOP).toml --early $(STITCH_DEF) --out $(CI_DIR)/early

ci-floorplan: check-floorplan
