# Kit update and its ECO on the frozen layout

# The update withdraws these cells and raises the wire capacitance of met1 to met4.
WITHDRAWN_CELLS := mux2_1 mux4_1 clkbuf_1 clkinv_1 dlygate4sd1_1
KIT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# updated kit views
KIT_UPDATE_DIR := $(BUILD)/kit_update
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_UPDATE_SOURCES := $(foreach corner,$(KIT_CORNERS),$(CELL_DIR)/lib/sky130_fd_sc_hd__$(corner).lib) \
  $(foreach rc,max nom min,$(RC_RULES_DIR)/rules.openrcx.sky130A.$(rc).calibre) \
  $(PLATFORM_RC_FILE) $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
ECO_LIBS := $(KIT_UPDATE_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
ECO_FAST_LIBS := $(KIT_UPDATE_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
ECO_RC_FILE := $(KIT_UPDATE_DIR)/setRC.tcl
ECO_RULES_MAX := $(KIT_UPDATE_DIR)/rules.openrcx.sky130A.max.calibre
ECO_RULES_MIN := $(KIT_UPDATE_DIR)/rules.openrcx.sky130A.min.calibre

# The ECO starts from the frozen routed database, which the flow rebuilds.
# ECO_START names another copy (without .odb) and ECO_START_STAMP its stage.
ECO_DIR := $(BUILD)/eco
ECO_START ?= $(basename $(FINAL_DB))
ECO_START_STAMP ?= $(STAMP_DIR)/finish.done
ECO_CHECK_DIR := $(BUILD)/eco_check

ECO_NETLIST := $(ECO_DIR)/final.v

.PHONY: kit-update eco eco-timing check-eco eco-sources equiv-eco

kit-update: $(STAMP_DIR)/kit_update.done
eco: $(STAMP_DIR)/eco_gds.done $(STAMP_DIR)/eco_timing.done
eco-timing: $(STAMP_DIR)/eco_timing.done
equiv-eco: $(STAMP_DIR)/equiv_eco.done

$(STAMP_DIR)/kit_update.hash: FORCE
	$(call update_hash,flow/kit/update_kit.py $(KIT_UPDATE_SOURCES),$(WITHDRAWN_CELLS) $(KIT_CORNERS))
$(STAMP_DIR)/kit_update.done: $(STAMP_DIR)/kit_update.hash
	python3 flow/kit/update_kit.py --pdk-root $(PDK_ROOT) --flow-home $(FLOW_HOME) --out $(KIT_UPDATE_DIR) \
	  --corners $(KIT_CORNERS) --cells $(WITHDRAWN_CELLS)
	touch $@

# The ECO's stages run the layout tool in build/eco on the updated views.
ECO_STAGES := eco_swap eco_swap_route eco_repair eco_route eco_antenna eco_finish eco_timing
ECO_DONE := $(foreach stage,$(ECO_STAGES),$(STAMP_DIR)/$(stage).done)
$(ECO_DONE): private LAYOUT_DIR := $(ECO_DIR)
$(ECO_DONE): private REPORT_DIR := $(ECO_DIR)/reports
$(ECO_DONE): private SPEF_DIR := $(ECO_DIR)
$(ECO_DONE): private LIBS := $(ECO_LIBS)
$(ECO_DONE): private FAST_LIBS := $(ECO_FAST_LIBS)
$(ECO_DONE): private RC_FILE := $(ECO_RC_FILE)
$(ECO_DONE): private RC_RULES_MAX := $(ECO_RULES_MAX)
$(ECO_DONE): private RC_RULES_MIN := $(ECO_RULES_MIN)
$(ECO_DONE): private ANTENNA_LIST := $(ECO_DIR)/reports/4_route_antennas.list
ECO_COMMON := $(FLOW_COMMON) $(SDC) $(SHIFT_SDC) $(ECO_LIBS) $(ECO_FAST_LIBS) $(ECO_RC_FILE)

# withdrawn cells swapped in place
$(STAMP_DIR)/eco_swap.hash: $(ECO_START_STAMP) $(STAMP_DIR)/kit_update.done $(STAMP_DIR)/dont_use.txt FORCE
	$(call update_hash,eco/swap_cells.tcl eco/changes.tcl $(ECO_COMMON) $(ECO_START).odb,$(WITHDRAWN_CELLS))
$(STAMP_DIR)/eco_swap.done: export WITHDRAWN_CELLS := $(WITHDRAWN_CELLS)
$(STAMP_DIR)/eco_swap.done: $(STAMP_DIR)/eco_swap.hash
	mkdir -p $(ECO_DIR)
	ln -sfn $(abspath $(ECO_START).odb) $(ECO_DIR)/0_frozen.odb
	$(call layout_stage,eco/swap_cells.tcl,0_frozen,1_swap)
	grep -E '^swap: ' $(ECO_DIR)/1_swap.log
	touch $@

# Route the swapped cells' nets first, so that repair times extracted wires.
$(STAMP_DIR)/eco_swap_route.hash: $(STAMP_DIR)/eco_swap.done FORCE
	$(call update_hash,eco/route.tcl $(ECO_COMMON) $(ECO_DIR)/1_swap.odb $(ECO_DIR)/1_swap.changes)
$(STAMP_DIR)/eco_swap_route.done: export ECO_CHANGES := $(ECO_DIR)/1_swap.changes
$(STAMP_DIR)/eco_swap_route.done: $(STAMP_DIR)/eco_swap_route.hash
	$(call layout_stage,eco/route.tcl,1_swap,2_swap_route)
	grep -E '^route: ' $(ECO_DIR)/2_swap_route.log
	touch $@

# Setup, hold, slew and load on the raised capacitance. Repair keeps the
# router's own extraction of its input database, so its slacks rest on a clock
# that reads about 0.2 ns early at ss. The ECO's figures are those of the
# timing stage at the end.
$(STAMP_DIR)/eco_repair.hash: $(STAMP_DIR)/eco_swap_route.done FORCE
	$(call update_hash,eco/repair.tcl eco/changes.tcl $(ECO_COMMON) $(ECO_RULES_MAX) $(ECO_RULES_MIN) $(ECO_DIR)/2_swap_route.odb)
$(STAMP_DIR)/eco_repair.done: $(STAMP_DIR)/eco_repair.hash
	$(call layout_stage,eco/repair.tcl,2_swap_route,3_repair)
	grep -E '^repair: ' $(ECO_DIR)/3_repair.log
	cat $(ECO_DIR)/reports/3_repair_before.rpt $(ECO_DIR)/reports/3_repair_after.rpt
	touch $@

# the nets that repair touched routed again
$(STAMP_DIR)/eco_route.hash: $(STAMP_DIR)/eco_repair.done FORCE
	$(call update_hash,eco/route.tcl $(ECO_COMMON) $(ECO_DIR)/3_repair.odb $(ECO_DIR)/3_repair.changes)
$(STAMP_DIR)/eco_route.done: export ECO_CHANGES := $(ECO_DIR)/3_repair.changes
$(STAMP_DIR)/eco_route.done: $(STAMP_DIR)/eco_route.hash
	$(call layout_stage,eco/route.tcl,3_repair,4_route)
	grep -E '^route: ' $(ECO_DIR)/4_route.log
	touch $@

# antennas by the platform's LEF, as in the flow
$(STAMP_DIR)/eco_antenna.hash: $(STAMP_DIR)/eco_route.done FORCE
	$(call update_hash,flow/antenna_check.tcl flow/antenna_fix.tcl $(ECO_COMMON) $(PLATFORM_LEFS) \
	  $(ECO_DIR)/4_route.odb $(ECO_DIR)/4_route.def)
$(STAMP_DIR)/eco_antenna.done: $(STAMP_DIR)/eco_antenna.hash
	$(call antenna_check,4_route)
	$(call layout_stage,flow/antenna_fix.tcl,4_route,5_antenna)
	grep -E '^(antenna|route): ' $(ECO_DIR)/5_antenna.log
	$(call antenna_check,5_antenna,ANTENNA_STRICT=1)
	touch $@

# fill, final database, DEF and netlist
$(STAMP_DIR)/eco_finish.hash: $(STAMP_DIR)/eco_antenna.done FORCE
	$(call update_hash,flow/finish.tcl $(FLOW_COMMON) $(ECO_LIBS) $(ECO_DIR)/5_antenna.odb)
$(STAMP_DIR)/eco_finish.done: $(STAMP_DIR)/eco_finish.hash
	$(call layout_stage,flow/finish.tcl,5_antenna,final)
	touch $@

# GDS of the ECO
$(STAMP_DIR)/eco_gds.hash: $(STAMP_DIR)/eco_finish.done FORCE
	$(call update_hash,scripts/merge_gds.py $(ECO_DIR)/final.def $(LEFS) $(CELL_GDS) $(KLAYOUT_TECH))
$(STAMP_DIR)/eco_gds.done: $(STAMP_DIR)/eco_gds.hash
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_DIR)/final.def --tech $(KLAYOUT_TECH) --lef $(LEFS) \
	  --gds $(CELL_GDS) --top $(TOP) --out $(ECO_DIR)/final.gds > $(ECO_DIR)/gds.log 2>&1 || { tail $(ECO_DIR)/gds.log; exit 1; }
	cat $(ECO_DIR)/gds.log
	touch $@

# routed parasitics with the raised rules, extracted as in the flow
ECO_SPEFS := $(ECO_DIR)/final_max.spef $(ECO_DIR)/final_min.spef
$(ECO_DIR)/final_max.spef: $(STAMP_DIR)/eco_finish.done flow/views/parasitics.tcl $(ECO_DIR)/final.def $(LEFS) $(ECO_RULES_MAX)
	$(call routed_parasitics,$(ECO_DIR)/final.def,$(ECO_RULES_MAX),$(ECO_DIR)/final_max_spef.log)
$(ECO_DIR)/final_min.spef: $(STAMP_DIR)/eco_finish.done flow/views/parasitics.tcl $(ECO_DIR)/final.def $(LEFS) $(ECO_RULES_MIN)
	$(call routed_parasitics,$(ECO_DIR)/final.def,$(ECO_RULES_MIN),$(ECO_DIR)/final_min_spef.log)

# routed timing on those parasitics
$(STAMP_DIR)/eco_timing.hash: $(STAMP_DIR)/eco_finish.done $(ECO_SPEFS) FORCE
	$(call update_hash,flow/final_timing.tcl flow/clock_figures.tcl $(ECO_COMMON) $(ECO_DIR)/final.odb $(ECO_SPEFS))
$(STAMP_DIR)/eco_timing.done: $(STAMP_DIR)/eco_timing.hash
	$(call layout_stage,flow/final_timing.tcl,final,final_timing)
	cat $(ECO_DIR)/reports/final_wns.rpt $(ECO_DIR)/reports/final_clock.rpt
	touch $@

# cells kept in place and no withdrawn cell left
check-eco: $(STAMP_DIR)/eco_gds.done $(STAMP_DIR)/eco_timing.done
	$(PYTHON_EXE) scripts/check_eco.py --frozen-def $(ECO_START).def --frozen-netlist $(ECO_START).v \
	  --def $(ECO_DIR)/final.def --netlist $(ECO_DIR)/final.v --gds $(ECO_DIR)/final.gds \
	  --withdrawn $(addprefix sky130_fd_sc_hd__,$(WITHDRAWN_CELLS)) --lef $(LEFS)

# the committed feed points equal those of the ECO
eco-sources: $(STAMP_DIR)/eco_finish.done
	mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/power_sources.py $(ECO_DIR)/final.def -o $(ECO_CHECK_DIR)/xtc_eco_sources.toml
	diff -I "^#" signoff/xtc_eco_sources.toml $(ECO_CHECK_DIR)/xtc_eco_sources.toml

# equivalence of the ECO's netlist, read with the updated Liberty
$(STAMP_DIR)/equiv_eco.hash: $(STAMP_DIR)/eco_finish.done FORCE
	$(call update_hash,$(ECO_NETLIST) $(RTL) $(LIBS) $(ECO_LIBS) $(SYNTH_DIR)/$(TOP).v $(EQUIV_FILES),$(TOP) $(RTL) $(PHYSICAL_CELLS) $(ANTENNA_CELLS))
$(STAMP_DIR)/equiv_eco.done: $(STAMP_DIR)/equiv_eco.hash
	$(call prove_equivalence,$(ECO_NETLIST),$(ECO_LIBS),equiv_eco)
	touch $@
