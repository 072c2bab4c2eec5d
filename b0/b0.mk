# Revision B0: A1's function on the updated kit, built under build/b0

B0_DIR := $(BUILD)/b0
B0_STAMP_DIR := $(B0_DIR)/stamps
B0_RTL_DIR := $(B0_DIR)/rtl
B0_RTL := $(patsubst rtl/%,$(B0_RTL_DIR)/%,$(RTL))
B0_REVISION := 0xB0
B0_SYNTH_DIR := $(B0_DIR)/synth
B0_CONFIG := flow/config_b0.tcl

# Synthesis always reads B0's own settings, so that a layout study with
# another settings file (B0_CONFIG) keeps B0's netlist and its stamp. The
# layout's make gets FLOW_CONFIG on its command line, hence the override.
B0_SYNTH_CONFIG := flow/config_b0.tcl

# B0's kit: the updated Liberty and rules that the ECO reads. B0's settings
# file keeps the withdrawn cells out of every stage.
B0_LIBS := $(ECO_LIBS)
B0_FAST_LIBS := $(ECO_FAST_LIBS)

.PHONY: b0 b0-rtl b0-synth check-b0-withdrawn equiv-b0 check-b0-revision

b0: $(B0_STAMP_DIR)/synth.done $(B0_STAMP_DIR)/link.done
b0-rtl: $(B0_STAMP_DIR)/rtl.done
b0-synth: $(B0_STAMP_DIR)/synth.done

# B0's RTL: A1's copy with B0's own change
$(B0_STAMP_DIR)/rtl.hash: private STAMP_DIR := $(B0_STAMP_DIR)
$(B0_STAMP_DIR)/rtl.done: private STAMP_DIR := $(B0_STAMP_DIR)
$(B0_STAMP_DIR)/rtl.hash: FORCE
	$(call update_hash,eco/a1/rtl.patch b0/rtl.patch $(RTL))
$(B0_STAMP_DIR)/rtl.done: $(B0_STAMP_DIR)/rtl.hash
	rm -rf $(B0_RTL_DIR).new && mkdir -p $(B0_RTL_DIR).new
	cp $(RTL) $(B0_RTL_DIR).new/
	patch --quiet --directory $(B0_RTL_DIR).new --strip 2 < eco/a1/rtl.patch
	patch --quiet --directory $(B0_RTL_DIR).new --strip 2 < b0/rtl.patch
	rm -rf $(B0_RTL_DIR) && mv $(B0_RTL_DIR).new $(B0_RTL_DIR)
	touch $@

# Synthesis of B0's RTL on the updated kit, with A0's script and constraints
# and B0's settings file. The folder, stamps and sources are private to these
# two targets, so that neither A0's nor A1's netlist is touched.
B0_SYNTH_TARGETS := $(B0_STAMP_DIR)/synth.hash $(B0_STAMP_DIR)/synth.done
$(B0_SYNTH_TARGETS): private STAMP_DIR := $(B0_STAMP_DIR)
$(B0_SYNTH_TARGETS): private SYNTH_DIR := $(B0_SYNTH_DIR)
$(B0_SYNTH_TARGETS): private RTL := $(B0_RTL)
$(B0_SYNTH_TARGETS): private LIBS := $(B0_LIBS)
$(B0_SYNTH_TARGETS): export override FLOW_CONFIG := $(B0_SYNTH_CONFIG)
$(B0_STAMP_DIR)/synth.hash: $(STAMP_DIR)/kit.done $(STAMP_DIR)/kit_update.done $(B0_STAMP_DIR)/rtl.done FORCE
	$(call update_hash,$(SYNTH_SCRIPT) $(FLOW_CONFIG) $(RTL) $(SDC) $(LIBS) $(LEFS),$(TOP) $(RTL) $(DONT_USE))
$(B0_STAMP_DIR)/synth.done: $(B0_STAMP_DIR)/synth.hash
	$(synthesize)
	touch $@

# B0's synthesis netlist linked into a database, which the logic checks of
# sign-off read until B0 has a layout
B0_LINK_TARGETS := $(B0_STAMP_DIR)/link.hash $(B0_STAMP_DIR)/link.done
$(B0_LINK_TARGETS): private STAMP_DIR := $(B0_STAMP_DIR)
$(B0_LINK_TARGETS): private LAYOUT_DIR := $(B0_SYNTH_DIR)
$(B0_LINK_TARGETS): private REPORT_DIR := $(B0_SYNTH_DIR)
$(B0_LINK_TARGETS): private LIBS := $(B0_LIBS)
$(B0_LINK_TARGETS): export LIBS := $(B0_LIBS)
$(B0_LINK_TARGETS): export NETLIST := $(B0_SYNTH_DIR)/$(TOP).v
$(B0_STAMP_DIR)/link.hash: $(B0_STAMP_DIR)/synth.done FORCE
	$(call update_hash,flow/link_netlist.tcl $(B0_SYNTH_DIR)/$(TOP).v $(LIBS) $(LEFS))
$(B0_STAMP_DIR)/link.done: $(B0_STAMP_DIR)/link.hash
	$(call layout_stage,flow/link_netlist.tcl,,linked)
	touch $@

# B0's layout: A0's stages, run by a make of their own on B0's netlist,
# settings file, updated Liberty and raised wire capacitance, in
# build/b0/layout. B0_LAYOUT_DIR and B0_CONFIG name another folder and
# settings file for a study of another arrangement.
B0_LAYOUT_DIR ?= $(B0_DIR)/layout
B0_CLOCK_CONFIG ?= flow/clock_config_b0.tcl
B0_LAYOUT_STAMP_DIR = $(B0_LAYOUT_DIR)/stamps
B0_LAYOUT = $(MAKE) --no-print-directory LAYOUT_DIR=$(B0_LAYOUT_DIR) LAYOUT_STAMP_DIR=$(B0_LAYOUT_STAMP_DIR) \
  SYNTH_DONE=$(B0_STAMP_DIR)/synth.done SYNTH_DIR=$(B0_SYNTH_DIR) NETLIST=$(B0_SYNTH_DIR)/$(TOP).v \
  FLOW_CONFIG=$(B0_CONFIG) CLOCK_CONFIG=$(B0_CLOCK_CONFIG) LIBS="$(B0_LIBS)" FAST_LIBS="$(B0_FAST_LIBS)" RC_FILE=$(ECO_RC_FILE) \
  RC_RULES_MAX=$(ECO_RULES_MAX) RC_RULES_MIN=$(ECO_RULES_MIN)

.PHONY: b0-floorplan b0-place b0-cts b0-groute b0-gds b0-timing b0-picture b0-layout-picture

b0-floorplan b0-place b0-cts b0-groute b0-gds b0-timing b0-picture b0-layout-picture: \
  $(B0_STAMP_DIR)/synth.done $(STAMP_DIR)/kit_update.done
	$(B0_LAYOUT) $(patsubst b0-%,%,$(subst b0-timing,b0-layout-timing,$@))

# B0's spares on its final layout, with the inputs left without access
.PHONY: check-b0-spares
check-b0-spares: $(B0_STAMP_DIR)/synth.done $(STAMP_DIR)/kit_update.done
	$(B0_LAYOUT) check-spares SPARE_OPTIONS=--access

# Worst paths of the data flow at placement and after global route, which
# the comparison of arrangements reads (reports/place_figures.rpt and
# reports/groute_figures.rpt). The layout's own make runs the two stages.
.PHONY: b0-figures layout-figures

b0-figures: $(B0_STAMP_DIR)/synth.done $(STAMP_DIR)/kit_update.done
	$(B0_LAYOUT) layout-figures

layout-figures: $(LAYOUT_STAMP_DIR)/place_figures.done $(LAYOUT_STAMP_DIR)/groute_figures.done

$(LAYOUT_STAMP_DIR)/place_figures.done: export FIGURES_STAGE := place
$(LAYOUT_STAMP_DIR)/place_figures.done: export FIGURES_REPORT := $(REPORT_DIR)/place_figures.rpt
$(LAYOUT_STAMP_DIR)/place_figures.done: $(LAYOUT_STAMP_DIR)/timing.done flow/path_figures.tcl
	$(call layout_stage,flow/path_figures.tcl,5_stitch,6_figures)
	touch $@

$(LAYOUT_STAMP_DIR)/groute_figures.done: export FIGURES_STAGE := groute
$(LAYOUT_STAMP_DIR)/groute_figures.done: export FIGURES_REPORT := $(REPORT_DIR)/groute_figures.rpt
$(LAYOUT_STAMP_DIR)/groute_figures.done: $(LAYOUT_STAMP_DIR)/groute.done flow/path_figures.tcl
	$(call layout_stage,flow/path_figures.tcl,8_groute,8_figures)
	touch $@

# Congestion map at global route (congestion.png in the layout folder): the
# crowded places of a route of the clock tree stage's database, drawn over a
# picture of the die. It reads the 7_cts.odb and 5_stitch.def that the folder
# holds, so that it also maps a copied layout. make b0-cts builds both.
.PHONY: b0-congestion layout-congestion

b0-congestion: $(B0_STAMP_DIR)/synth.done $(STAMP_DIR)/kit_update.done
	$(B0_LAYOUT) layout-congestion

CONGESTION_CLASSES ?= 90 100 110
CONGESTION_TABLE := $(REPORT_DIR)/congestion_map.txt
CONGESTION_DIE := $(LAYOUT_DIR)/congestion_die.png

layout-congestion: $(LAYOUT_STAMP_DIR)/congestion.done

$(LAYOUT_STAMP_DIR)/congestion.done: export CONGESTION_REPORT := $(REPORT_DIR)/congestion_crowded.rpt
$(LAYOUT_STAMP_DIR)/congestion.done: export CONGESTION_TABLE := $(CONGESTION_TABLE)
$(LAYOUT_STAMP_DIR)/congestion.done: $(CTS_DB) $(STITCH_DEF) flow/congestion_map.tcl flow/picture.tcl \
  scripts/congestion_map.py
	$(call layout_stage,flow/congestion_map.tcl,7_cts,8_congestion)
	grep '^congestion map:' $(LAYOUT_DIR)/8_congestion.log
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(STITCH_DEF) PICTURE=$(CONGESTION_DIE) PICTURE_WIDTH=800 PICTURE_DIE=1 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(LAYOUT_DIR)/congestion_picture.log 2>&1
	python3 scripts/congestion_map.py --table $(CONGESTION_TABLE) --def $(STITCH_DEF) --picture $(CONGESTION_DIE) \
	  --output $(LAYOUT_DIR)/congestion.png --classes $(CONGESTION_CLASSES)
	mkdir -p $(LAYOUT_STAMP_DIR)
	touch $@

# B0's routed layout for the README, with the clock trunk drawn over it
.PHONY: b0-doc-picture
b0-doc-picture: b0-gds
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(B0_LAYOUT_DIR)/final.def PICTURE=$(B0_DIR)/layout_die.png PICTURE_WIDTH=1280 \
	  PICTURE_DIE=1 LEFS="$(LEFS)" openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(B0_DIR)/layout_picture.log 2>&1 || { tail -20 $(B0_DIR)/layout_picture.log; exit 1; }
	python3 scripts/mark_trunk.py --def $(B0_LAYOUT_DIR)/final.def --picture $(B0_DIR)/layout_die.png \
	  --output $(B0_DIR)/layout_trunk.png --net clk_core --net 'clkplan_trunk_[0-9]+_clk'
	convert $(B0_DIR)/layout_trunk.png -resize 640x -colors 64 $(DOC_PICTURE)

# no withdrawn cell in B0's netlist
check-b0-withdrawn: $(B0_STAMP_DIR)/synth.done
	python3 scripts/check_withdrawn.py --netlist $(B0_SYNTH_DIR)/$(TOP).v --lef $(LEFS) \
	  --withdrawn $(addprefix sky130_fd_sc_hd__,$(WITHDRAWN_CELLS))

# Equivalence of B0's synthesis netlist with B0's RTL, on the updated Liberty
equiv-b0: $(B0_STAMP_DIR)/equiv.done

$(B0_STAMP_DIR)/equiv.hash: private STAMP_DIR := $(B0_STAMP_DIR)
$(B0_STAMP_DIR)/equiv.hash: $(B0_STAMP_DIR)/synth.done FORCE
	$(call update_hash,$(B0_SYNTH_DIR)/$(TOP).v $(B0_RTL) $(LIBS) $(B0_LIBS) $(EQUIV_FILES),$(TOP) $(B0_RTL) $(PHYSICAL_CELLS) $(ANTENNA_CELLS))
$(B0_STAMP_DIR)/equiv.done: $(B0_STAMP_DIR)/equiv.hash
	$(call prove_equivalence,$(B0_SYNTH_DIR)/$(TOP).v,$(B0_LIBS),b0/equiv,,$(B0_RTL),$(B0_SYNTH_DIR))
	touch $@

# REVISION ties of B0's netlist, read over AHB, and a planted swap
check-b0-revision: $(B0_STAMP_DIR)/synth.done
	$(MAKE) --no-print-directory check-revision CHECK_STAGE=$(B0_STAMP_DIR)/synth.done \
	  CHECK_NETLIST=$(B0_SYNTH_DIR)/$(TOP).v REVISION=$(B0_REVISION) OWN_DIR=$(B0_DIR)/ownchecks

# A0's and A1's results kept byte for byte, against the sums of the release
# named in the list. release-sums builds them first; compare-release-sums
# only compares.
RELEASE_SUMS := flow/release_1.5.sha256

.PHONY: release-sums compare-release-sums

release-sums: $(STAMP_DIR)/synth.done $(STAMP_DIR)/finish.done $(STAMP_DIR)/eco_finish.done \
  $(A1_STAMP_DIR)/synth.done $(A1_STAMP_DIR)/finish.done
	$(MAKE) --no-print-directory compare-release-sums

compare-release-sums:
	grep '^#' $(RELEASE_SUMS)
	grep -v '^#' $(RELEASE_SUMS) | sed 's#  build/#  $(BUILD)/#' | sha256sum --check --strict

# Equivalence of B0's placed and stitched netlist with B0's RTL
B0_PLACED_NETLIST = $(B0_LAYOUT_DIR)/5_stitch.v

.PHONY: equiv-b0-place check-b0-floorplan

equiv-b0-place: $(B0_STAMP_DIR)/equiv_place.done

$(B0_STAMP_DIR)/equiv_place.hash: b0-place FORCE
	$(call update_hash,$(B0_PLACED_NETLIST) $(B0_RTL) $(LIBS) $(B0_LIBS) $(B0_SYNTH_DIR)/$(TOP).v $(EQUIV_FILES),$(TOP) $(B0_RTL) $(PHYSICAL_CELLS) $(ANTENNA_CELLS))
$(B0_STAMP_DIR)/equiv_place.done: $(B0_STAMP_DIR)/equiv_place.hash
	$(call prove_equivalence,$(B0_PLACED_NETLIST),$(B0_LIBS),b0/equiv_place,,$(B0_RTL),$(B0_SYNTH_DIR))
	touch $@

# Floorplan and scan targets of B0's placed design, with the band rule and no
# cell between facing control sides. The aspect ratio may lie between 1.4:1
# and 2:1.
B0_UTILIZATION := 60
B0_ASPECT := 1.4 2.0

check-b0-floorplan: $(B0_STAMP_DIR)/synth.done $(STAMP_DIR)/kit_update.done
	$(B0_LAYOUT) check-floorplan START_UTILIZATION=$(B0_UTILIZATION) CORE_ASPECT="$(B0_ASPECT)"

# Own checks of B0's final layout, on the updated kit. Before B0 routes, the
# checks can try an earlier stage: name it in B0_CHECK_STAGE, B0_FINAL_NETLIST
# and B0_FINAL_DEF, and keep make from building the layout with -o b0-gds.
B0_SIGNOFF_OUT := $(B0_DIR)/signoff
B0_FINAL_NETLIST = $(B0_LAYOUT_DIR)/final.v
B0_FINAL_DEF = $(B0_LAYOUT_DIR)/final.def
B0_FINAL_GDS = $(B0_LAYOUT_DIR)/final.gds
B0_CHECK_STAGE = $(B0_LAYOUT_STAMP_DIR)/gds.done
B0_CHECKS = CHECK_STAGE=$(B0_CHECK_STAGE) CHECK_NETLIST=$(B0_FINAL_NETLIST) \
  CHECK_DEF=$(B0_FINAL_DEF) CHECK_RTL="$(B0_RTL)" REVISION=$(B0_REVISION) SCAN_DEF=$(B0_LAYOUT_DIR)/2_scan.def \
  CLOCK_PARASITICS=$(B0_SIGNOFF_OUT)/$(TOP)_b0/parasitics CLOCK_LIB_DIR=$(BUILD)/kit_update RC_FILE=$(ECO_RC_FILE) \
  START_UTILIZATION=$(B0_UTILIZATION) OWN_DIR=$(B0_DIR)/ownchecks

# Each step builds B0's layout first, so that a failure there fails B0's
# steps and leaves A0's and A1's to run.
B0_SIGNOFF_STEPS := release-sums check-b0-withdrawn equiv-b0 check-b0-revision signoff-b0-run equiv-b0-final \
  signoff-b0-scan signoff-b0-xprop signoff-b0-revision signoff-b0-clock signoff-b0-utilization signoff-b0-spares \
  signoff-b0-withdrawn signoff-b0-sources signoff-b0-idle
SIGNOFF_STEPS += $(B0_SIGNOFF_STEPS)

.PHONY: signoff-b0 signoff-b0-synth $(B0_SIGNOFF_STEPS)

signoff-b0: b0
	$(call run_steps,$(B0_SIGNOFF_STEPS),$(B0_DIR)/signoff-steps)

# SIGNOFF_FLAGS=--record renews B0's rows of runs/signoff.csv
signoff-b0-run: b0-gds
	$(SIGNOFF) run signoff/$(TOP)_b0.toml -j $(LAYOUT_THREADS) $(SIGNOFF_FLAGS) --out $(B0_SIGNOFF_OUT)/$(TOP)_b0

# Equivalence of B0's final netlist with B0's RTL, on the updated Liberty
equiv-b0-final: $(B0_STAMP_DIR)/equiv_final.done

$(B0_STAMP_DIR)/equiv_final.hash: b0-gds FORCE
	$(call update_hash,$(B0_FINAL_NETLIST) $(B0_RTL) $(LIBS) $(B0_LIBS) $(B0_SYNTH_DIR)/$(TOP).v $(EQUIV_FILES),$(TOP) $(B0_RTL) $(PHYSICAL_CELLS) $(ANTENNA_CELLS))
$(B0_STAMP_DIR)/equiv_final.done: $(B0_STAMP_DIR)/equiv_final.hash
	$(call prove_equivalence,$(B0_FINAL_NETLIST),$(B0_LIBS),b0/equiv_final,,$(B0_RTL),$(B0_SYNTH_DIR))
	touch $@

signoff-b0-scan: b0-gds
	$(MAKE) --no-print-directory check-scan $(B0_CHECKS)

signoff-b0-xprop: b0-rtl b0-gds
	$(MAKE) --no-print-directory check-xprop $(B0_CHECKS)

signoff-b0-revision: b0-gds
	$(MAKE) --no-print-directory check-revision $(B0_CHECKS)

signoff-b0-clock: b0-gds
	$(MAKE) --no-print-directory check-clock $(B0_CHECKS)

signoff-b0-utilization: b0-gds
	$(MAKE) --no-print-directory check-utilization $(B0_CHECKS)

# Spare cells of B0's final layout against where B0's stitch stage left them,
# with B0's own keep-outs
signoff-b0-spares: private STITCH_DEF = $(B0_LAYOUT_DIR)/5_stitch.def
signoff-b0-spares: private REPORT_DIR = $(B0_LAYOUT_DIR)/reports
signoff-b0-spares: b0-gds
	mkdir -p $(B0_DIR)/spares
	$(SPARE_CHECK) --def $(B0_FINAL_DEF) --table $(B0_DIR)/spares/spares_{name}.csv --access

# no withdrawn cell in B0's final netlist, DEF and GDS
signoff-b0-withdrawn: b0-gds
	python3 scripts/check_withdrawn.py --netlist $(B0_FINAL_NETLIST) --def $(B0_FINAL_DEF) --gds $(B0_FINAL_GDS) \
	  --lef $(LEFS) --withdrawn $(addprefix sky130_fd_sc_hd__,$(WITHDRAWN_CELLS))

# The committed feed points equal those of B0's final layout. After a change
# of B0's grid, the generated file replaces the committed one.
signoff-b0-sources: b0-gds
	mkdir -p $(B0_DIR)/sources
	python3 scripts/power_sources.py $(B0_FINAL_DEF) -o $(B0_DIR)/sources/$(TOP)_b0_sources.toml
	diff -I "^#" signoff/$(TOP)_b0_sources.toml $(B0_DIR)/sources/$(TOP)_b0_sources.toml

signoff-b0-idle: b0-gds
	$(SIGNOFF) run signoff/$(TOP)_b0_idle.toml --only $(IDLE_CHECKS) --out $(B0_SIGNOFF_OUT)/$(TOP)_b0_idle \
	  -j $(LAYOUT_THREADS)

# Sign-off of what B0 has before its layout: design, bench, coverage,
# mutants, and the checks that read the synthesis netlist
B0_EARLY_CHECKS := design,bench,coverage,mutants,rtl,structure,crossings

signoff-b0-synth: b0
	$(SIGNOFF) run signoff/$(TOP)_b0.toml --only $(B0_EARLY_CHECKS) -j $(LAYOUT_THREADS) \
	  --out $(B0_SIGNOFF_OUT)/$(TOP)_b0_synth

# Continuous integration: B0's RTL and synthesis without a withdrawn cell,
# B0 placed and its placed netlist proved, the floorplan check, its sign-off
# configuration read, and early sign-off on the placed DEF
CI_STEPS += ci-b0

.PHONY: ci-b0

ci-b0: check-b0-withdrawn b0-place equiv-b0-place check-b0-floorplan
	$(SIGNOFF) validate signoff/$(TOP)_b0.toml
	$(SIGNOFF) run signoff/$(TOP)_b0.toml --early $(B0_LAYOUT_DIR)/5_stitch.def --out $(CI_DIR)/early_b0
