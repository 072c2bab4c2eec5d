# Hand-off views

VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_MACRO_LIB := $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
RC_RULES_NOM := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# frozen design on the kit of the Makefile
FROZEN_DIR := $(LAYOUT_DIR)
FROZEN_LIB_ss_100C_1v60 := $(SLOW_LIB)
FROZEN_LIB_tt_025C_1v80 := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FROZEN_LIB_ff_n40C_1v95 := $(FAST_LIB)
FROZEN_RC_ss_100C_1v60 := $(RC_RULES_MAX)
FROZEN_RC_tt_025C_1v80 := $(RC_RULES_NOM)
FROZEN_RC_ff_n40C_1v95 := $(RC_RULES_MIN)
FROZEN_SIGNOFF_SPEF := $(BUILD)/signoff/$(TOP)/parasitics

# ECO on the updated kit, with the withdrawn cells and the raised capacitance
ECO_DIR ?= $(BUILD)/eco
ECO_KIT_DIR ?= $(BUILD)/kit_update
ECO_LIB_ss_100C_1v60 ?= $(ECO_KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_LIB_tt_025C_1v80 ?= $(ECO_KIT_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO_LIB_ff_n40C_1v95 ?= $(ECO_KIT_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_RC_ss_100C_1v60 ?= $(ECO_KIT_DIR)/rules.openrcx.sky130A.max.calibre
ECO_RC_tt_025C_1v80 ?= $(ECO_KIT_DIR)/rules.openrcx.sky130A.nom.calibre
ECO_RC_ff_n40C_1v95 ?= $(ECO_KIT_DIR)/rules.openrcx.sky130A.min.calibre
ECO_SIGNOFF_SPEF ?= $(BUILD)/signoff/$(TOP)_eco/parasitics

# Revision A1 on the ECO's kit. Its set goes to build/a1/views and adds the
# spare table with the used spares marked, the patch table and the report of
# the changed masks.
A1_VIEW_DIR := $(A1_LAYOUT_DIR)
A1_VIEW_SIGNOFF_SPEF := $(A1_SIGNOFF_OUT)/$(TOP)_a1/parasitics
$(foreach corner,$(VIEW_CORNERS),$(eval A1_VIEW_LIB_$(corner) := $(ECO_LIB_$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(eval A1_VIEW_RC_$(corner) := $(ECO_RC_$(corner))))

# Revision B0 on the updated kit, its set in build/b0/views
B0_VIEW_DIR = $(B0_LAYOUT_DIR)
B0_VIEW_SIGNOFF_SPEF = $(B0_SIGNOFF_OUT)/$(TOP)_b0/parasitics
$(foreach corner,$(VIEW_CORNERS),$(eval B0_VIEW_LIB_$(corner) := $(ECO_LIB_$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(eval B0_VIEW_RC_$(corner) := $(ECO_RC_$(corner))))

# Agreement with sign-off's extraction of the same layout: each corner's total
# capacitance and resistance in percent, and the clock arrivals at ss in ns.
VIEW_MAX_TOTAL_DIFFERENCE := 1.0
VIEW_MAX_ARRIVAL_DIFFERENCE := 0.020

# Each set is made by make again, with the makefile that was given, the
# design folder, Liberty, extraction rules and sign-off parasitics of the set
# named by its prefix.
VIEW_MAKE_FLAGS := --no-print-directory -f $(firstword $(MAKEFILE_LIST))
view_inputs = VIEW_DESIGN=$($(1)_DIR) VIEW_SIGNOFF_SPEF=$($(1)_SIGNOFF_SPEF) \
  $(foreach corner,$(VIEW_CORNERS),VIEW_LIB_$(corner)=$($(1)_LIB_$(corner)) VIEW_RC_$(corner)=$($(1)_RC_$(corner)))

.PHONY: views views-frozen views-eco views-a1 views-b0 view-set

views: views-frozen
	@if [ -f $(ECO_DIR)/final.odb ]; then $(MAKE) $(VIEW_MAKE_FLAGS) views-eco; \
	  else echo "views: no ECO database in $(ECO_DIR), so only the frozen design's views"; fi
	@if [ -f $(A1_LAYOUT_DIR)/final.odb ]; then $(MAKE) $(VIEW_MAKE_FLAGS) views-a1; \
	  else echo "views: no A1 database in $(A1_LAYOUT_DIR), so no views of revision A1"; fi
	@if [ -f $(B0_LAYOUT_DIR)/final.odb ]; then $(MAKE) $(VIEW_MAKE_FLAGS) views-b0; \
	  else echo "views: no B0 database in $(B0_LAYOUT_DIR), so no views of revision B0"; fi

views-frozen: $(STAMP_DIR)/gds.done
	$(MAKE) $(VIEW_MAKE_FLAGS) view-set VIEW_NAME=frozen $(call view_inputs,FROZEN)

views-eco:
	$(MAKE) $(VIEW_MAKE_FLAGS) view-set VIEW_NAME=eco $(call view_inputs,ECO)

views-a1: $(A1_STAMP_DIR)/gds.done
	$(MAKE) $(VIEW_MAKE_FLAGS) view-set VIEW_NAME=a1 VIEW_OUT=$(A1_DIR)/views $(call view_inputs,A1_VIEW) \
	  VIEW_USED_SPARES=$(A1_USED_SPARES) VIEW_PATCH_TABLE=$(A1_PATCH_TABLE)

# B0's spare table is checked against B0's stitch stage and keep-outs, and
# the set is built with B0's settings file.
views-b0: b0-gds
	$(MAKE) $(VIEW_MAKE_FLAGS) view-set VIEW_NAME=b0 VIEW_OUT=$(B0_DIR)/views $(call view_inputs,B0_VIEW) \
	  STITCH_DEF=$(B0_LAYOUT_DIR)/5_stitch.def REPORT_DIR=$(B0_LAYOUT_DIR)/reports FLOW_CONFIG=$(B0_CONFIG) \
	  VIEW_SPARE_OPTIONS=--access

# One set of views, for the design in VIEW_DESIGN, into VIEW_DIR/VIEW_NAME or
# the VIEW_OUT given
ifdef VIEW_NAME
VIEW_OUT := $(VIEW_DIR)/$(VIEW_NAME)
VIEW_LOGS := $(VIEW_OUT)/logs
VIEW_WORK := $(VIEW_OUT)/work
VIEW_DB := $(VIEW_DESIGN)/final.odb
VIEW_CELL_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIB_$(corner)))
VIEW_RC_RULES := $(foreach corner,$(VIEW_CORNERS),$(VIEW_RC_$(corner)))
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/$(TOP)_$(corner).spef)
VIEW_CORNER_FILES := $(foreach corner,$(VIEW_CORNERS),VIEW_LIB_$(corner)=$(VIEW_LIB_$(corner)) \
  VIEW_SPEF_$(corner)=$(VIEW_OUT)/$(TOP)_$(corner).spef)
VIEW_SDC_func := $(SDC)
VIEW_SDC_shift := $(SHIFT_SDC)
VIEW_FILES := $(VIEW_OUT)/$(TOP).gds $(VIEW_OUT)/$(TOP).lef $(VIEW_OUT)/$(TOP).v $(VIEW_OUT)/$(TOP)_power.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/$(TOP)_$(corner).lib) $(VIEW_SPEFS) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_OUT)/$(TOP)_$(mode).sdc) $(VIEW_OUT)/$(TOP)_pins.csv $(VIEW_OUT)/$(TOP)_spares.csv \
  $(if $(VIEW_PATCH_TABLE),$(VIEW_OUT)/$(TOP)_patch.csv $(VIEW_OUT)/$(TOP)_masks.rpt)

view-set: $(VIEW_FILES)
	@for seconds in $(VIEW_LOGS)/*.seconds; do echo "views: $(VIEW_NAME) $$(basename $$seconds .seconds), $$(cat $$seconds)"; done
	python3 scripts/check_views.py --views $(VIEW_OUT) --top $(TOP) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
	  --signoff-parasitics $(VIEW_SIGNOFF_SPEF) --max-total-difference $(VIEW_MAX_TOTAL_DIFFERENCE) \
	  --design $(VIEW_DB) --sdc $(SDC) --timed-corner $(firstword $(VIEW_CORNERS)) \
	  --timed-libs $(VIEW_LIB_$(firstword $(VIEW_CORNERS))) $(VIEW_MACRO_LIB) \
	  --max-arrival-difference $(VIEW_MAX_ARRIVAL_DIFFERENCE) --tool "$(LAYOUT_TOOL)" --work $(VIEW_WORK)/agreement

# GDS as merged by the flow
$(VIEW_OUT)/$(TOP).gds: $(VIEW_DESIGN)/final.gds
	mkdir -p $(VIEW_OUT)
	cp $< $@

# abstract
$(VIEW_OUT)/$(TOP).lef: flow/views/abstract.tcl $(FLOW_CONFIG) $(VIEW_DB)
	mkdir -p $(VIEW_LOGS)
	VIEW_DB=$(VIEW_DB) VIEW_LEF=$@ $(call view_session,$<,$(VIEW_LOGS)/lef.log)

# netlist without and with supply pins
$(VIEW_OUT)/$(TOP).v: flow/views/netlist.tcl $(FLOW_CONFIG) $(VIEW_DB)
	mkdir -p $(VIEW_LOGS)
	VIEW_DB=$(VIEW_DB) VIEW_SUPPLY_PINS=0 VIEW_NETLIST=$@ $(call view_session,$<,$(VIEW_LOGS)/netlist.log)

$(VIEW_OUT)/$(TOP)_power.v: flow/views/netlist.tcl $(FLOW_CONFIG) $(VIEW_DB)
	mkdir -p $(VIEW_LOGS)
	VIEW_DB=$(VIEW_DB) VIEW_SUPPLY_PINS=1 VIEW_NETLIST=$@ $(call view_session,$<,$(VIEW_LOGS)/netlist_power.log)

# Parasitics at each corner with that corner's extraction rules. OpenROAD
# extracts the routed DEF, as sign-off does, because the router's own
# extraction read the clock insertion delay at ss 0.2 ns early (run 10).
$(VIEW_OUT)/$(TOP)_%.spef: flow/views/parasitics.tcl $(VIEW_DESIGN)/final.def $(LEFS) $(VIEW_RC_RULES)
	mkdir -p $(VIEW_LOGS)
	VIEW_LEFS="$(LEFS)" VIEW_DEF=$(VIEW_DESIGN)/final.def VIEW_RC_RULES=$(VIEW_RC_$*) VIEW_SPEF=$@ \
	  /usr/bin/time -f '%e s' -o $(VIEW_LOGS)/spef_$*.seconds \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $< > $(VIEW_LOGS)/spef_$*.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/spef_$*.log; exit 1; }

# constraints of each mode with the reference pins resolved at all corners
$(VIEW_OUT)/$(TOP)_%.sdc: flow/views/constraints.tcl $(VIEW_DB) $(VIEW_SPEFS) $(VIEW_CELL_LIBS) $(VIEW_MACRO_LIB) \
  $(SDC) $(SHIFT_SDC)
	mkdir -p $(VIEW_LOGS)
	VIEW_DB=$(VIEW_DB) VIEW_CORNERS="$(VIEW_CORNERS)" $(VIEW_CORNER_FILES) VIEW_MACRO_LIB=$(VIEW_MACRO_LIB) \
	  VIEW_SDC=$(VIEW_SDC_$*) VIEW_OUTPUT=$@ $(call view_session,$<,$(VIEW_LOGS)/sdc_$*.log)

# functional constraints for the timing model, without the driving cells
$(VIEW_WORK)/$(TOP)_func_model.sdc: $(VIEW_OUT)/$(TOP)_func.sdc
	mkdir -p $(VIEW_WORK)
	grep -v '^set_driving_cell ' $< > $@

# timing model at each corner, one session a corner
$(VIEW_OUT)/$(TOP)_%.lib: flow/views/timing_model.tcl $(VIEW_DB) $(VIEW_OUT)/$(TOP)_%.spef \
  $(VIEW_WORK)/$(TOP)_func_model.sdc $(VIEW_CELL_LIBS) $(VIEW_MACRO_LIB)
	mkdir -p $(VIEW_LOGS)
	VIEW_DB=$(VIEW_DB) VIEW_CORNER=$* VIEW_LIB=$(VIEW_LIB_$*) VIEW_MACRO_LIB=$(VIEW_MACRO_LIB) \
	  VIEW_SPEF=$(VIEW_OUT)/$(TOP)_$*.spef VIEW_SDC=$(VIEW_WORK)/$(TOP)_func_model.sdc \
	  VIEW_OUTPUT=$@ $(call view_session,$<,$(VIEW_LOGS)/lib_$*.log)

# pin order from the DEF
$(VIEW_OUT)/$(TOP)_pins.csv: scripts/pin_order.py $(VIEW_DESIGN)/final.def
	mkdir -p $(VIEW_OUT)
	python3 scripts/pin_order.py $(VIEW_DESIGN)/final.def -o $@

# Spare cells of the final DEF, checked against the stage that placed them.
# After a revision that uses spares, the reach of those left is a figure.
$(VIEW_OUT)/$(TOP)_spares.csv: scripts/check_spares.py $(VIEW_DESIGN)/final.def $(STITCH_DEF) $(VIEW_USED_SPARES)
	mkdir -p $(VIEW_LOGS)
	$(SPARE_CHECK) --def $(VIEW_DESIGN)/final.def $(if $(VIEW_USED_SPARES),--used $(VIEW_USED_SPARES) --reach-figure) \
	  $(VIEW_SPARE_OPTIONS) --table $@ > $(VIEW_LOGS)/spares.log || { tail -20 $(VIEW_LOGS)/spares.log; exit 1; }

# the revision's patch table as committed
$(VIEW_OUT)/$(TOP)_patch.csv: $(VIEW_PATCH_TABLE)
	mkdir -p $(VIEW_OUT)
	cp $< $@

# Masks changed against the ECO, written only when no held mask changed
$(VIEW_OUT)/$(TOP)_masks.rpt: scripts/compare_masks.py \
  $(ECO_DIR)/final.gds $(VIEW_DESIGN)/final.gds
	mkdir -p $(VIEW_LOGS)
	$(call compare_a1_masks,$@.new) > $(VIEW_LOGS)/masks.log || { tail -20 $(VIEW_LOGS)/masks.log; exit 1; }
	mv $@.new $@
else
view-set:
	@echo "view-set: give VIEW_NAME, VIEW_DESIGN, VIEW_SIGNOFF_SPEF and each corner's VIEW_LIB_ and VIEW_RC_, or make views"; exit 1
endif
