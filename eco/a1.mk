# Revision A1: a metal-only change of the ECO layout, built under build/a1

A1_DIR := $(BUILD)/a1
A1_STAMP_DIR := $(A1_DIR)/stamps
A1_RTL_DIR := $(A1_DIR)/rtl
A1_RTL := $(patsubst rtl/%,$(A1_RTL_DIR)/%,$(RTL))
A1_REVISION := 0xA1
A1_SYNTH_DIR := $(A1_DIR)/synth
A1_LAYOUT_DIR := $(A1_DIR)/layout
A1_USED_SPARES := eco/a1/used_spares.txt
A1_PATCH_TABLE := eco/a1/patch_table.csv

# A1's layout on the ECO database: its stages write build/a1/layout and the
# stamps gds.done and final_timing.done in A1_STAMP_DIR.
-include eco/a1/patch.mk

.PHONY: a1 a1-rtl a1-synth

a1: $(A1_STAMP_DIR)/synth.done $(A1_STAMP_DIR)/gds.done $(A1_STAMP_DIR)/final_timing.done
a1-rtl: $(A1_STAMP_DIR)/rtl.done
a1-synth: $(A1_STAMP_DIR)/synth.done

# A1's RTL: A0's with the revision's patch applied, in a copy
$(A1_STAMP_DIR)/rtl.hash: FORCE
	$(call update_hash,eco/a1/rtl.patch $(RTL))
$(A1_STAMP_DIR)/rtl.done: private STAMP_DIR := $(A1_STAMP_DIR)
$(A1_STAMP_DIR)/rtl.hash: private STAMP_DIR := $(A1_STAMP_DIR)
$(A1_STAMP_DIR)/rtl.done: $(A1_STAMP_DIR)/rtl.hash
	rm -rf $(A1_RTL_DIR).new && mkdir -p $(A1_RTL_DIR).new
	cp $(RTL) $(A1_RTL_DIR).new/
	patch --quiet --directory $(A1_RTL_DIR).new --strip 2 < eco/a1/rtl.patch
	rm -rf $(A1_RTL_DIR) && mv $(A1_RTL_DIR).new $(A1_RTL_DIR)
	touch $@

# Synthesis of A1's RTL with A0's script, libraries, constraints and cell
# list. The folder, stamps and sources are private to these two targets, so
# that neither A0's netlist nor its stamps are touched.
A1_SYNTH_TARGETS := $(A1_STAMP_DIR)/synth.hash $(A1_STAMP_DIR)/synth.done
$(A1_SYNTH_TARGETS): private STAMP_DIR := $(A1_STAMP_DIR)
$(A1_SYNTH_TARGETS): private SYNTH_DIR := $(A1_SYNTH_DIR)
$(A1_SYNTH_TARGETS): private RTL := $(A1_RTL)
$(A1_STAMP_DIR)/synth.hash: $(STAMP_DIR)/kit.done $(A1_STAMP_DIR)/rtl.done FORCE
	$(call update_hash,$(SYNTH_SCRIPT) $(RTL) $(SDC) $(LIBS) $(LEFS),$(TOP) $(RTL) $(DONT_USE))
$(A1_STAMP_DIR)/synth.done: $(A1_STAMP_DIR)/synth.hash
	$(synthesize)
	touch $@

# Own checks of A1's final layout, on the updated kit like the ECO's
A1_SIGNOFF_OUT := $(A1_DIR)/signoff
A1_CHECKS := CHECK_STAGE=$(A1_STAMP_DIR)/gds.done CHECK_NETLIST=$(A1_LAYOUT_DIR)/final.v \
  CHECK_DEF=$(A1_LAYOUT_DIR)/final.def CHECK_RTL="$(A1_RTL)" REVISION=$(A1_REVISION) \
  CLOCK_PARASITICS=$(A1_SIGNOFF_OUT)/$(TOP)_a1/parasitics CLOCK_LIB_DIR=$(BUILD)/kit_update OWN_DIR=$(A1_DIR)/ownchecks

# In make signoff each step builds what it needs of A1, so that a failure of
# A1's layout fails A1's steps and leaves A0's to run.
A1_SIGNOFF_STEPS := a1-sources check-a1 check-a1-table check-a1-loads equiv-a1 check-a1-masks signoff-a1-run signoff-a1-scan signoff-a1-xprop \
  signoff-a1-revision signoff-a1-clock signoff-a1-utilization signoff-a1-spares signoff-a1-idle
SIGNOFF_STEPS += $(A1_SIGNOFF_STEPS)

.PHONY: signoff-a1 equiv-a1 $(A1_SIGNOFF_STEPS)

# A1's steps alone, into a step folder of their own
signoff-a1: a1
	$(call run_steps,$(A1_SIGNOFF_STEPS),$(A1_DIR)/signoff-steps)

# The grid is A0's ECO grid, held by the frozen masks, so the ECO's committed
# feed points must equal those of A1's layout.
a1-sources: $(A1_STAMP_DIR)/gds.done
	mkdir -p $(A1_DIR)/sources
	python3 scripts/power_sources.py $(A1_LAYOUT_DIR)/final.def -o $(A1_DIR)/sources/xtc_a1_sources.toml
	diff -I "^#" signoff/xtc_eco_sources.toml $(A1_DIR)/sources/xtc_a1_sources.toml

# cells kept in place and no withdrawn cell, against the ECO
check-a1: $(A1_STAMP_DIR)/gds.done $(A1_STAMP_DIR)/final_timing.done
	$(PYTHON_EXE) scripts/check_eco.py --frozen-def $(ECO_DIR)/final.def --frozen-netlist $(ECO_DIR)/final.v \
	  --def $(A1_LAYOUT_DIR)/final.def --netlist $(A1_LAYOUT_DIR)/final.v --gds $(A1_LAYOUT_DIR)/final.gds \
	  --withdrawn $(addprefix sky130_fd_sc_hd__,$(WITHDRAWN_CELLS)) --lef $(LEFS)

# Equivalence of A1's final netlist with A1's RTL, read with the updated
# Liberty and the hints of A1's synthesis. The spares that the patch uses stay in.
equiv-a1: $(A1_STAMP_DIR)/equiv.done

$(A1_STAMP_DIR)/equiv.hash: private STAMP_DIR := $(A1_STAMP_DIR)
$(A1_STAMP_DIR)/equiv.hash: $(A1_STAMP_DIR)/gds.done $(A1_STAMP_DIR)/synth.done FORCE
	$(call update_hash,$(A1_LAYOUT_DIR)/final.v $(A1_RTL) $(LIBS) $(ECO_LIBS) $(A1_SYNTH_DIR)/$(TOP).v \
	  $(A1_USED_SPARES) $(EQUIV_FILES),$(TOP) $(A1_RTL) $(PHYSICAL_CELLS) $(ANTENNA_CELLS))
$(A1_STAMP_DIR)/equiv.done: $(A1_STAMP_DIR)/equiv.hash
	$(call prove_equivalence,$(A1_LAYOUT_DIR)/final.v,$(ECO_LIBS),a1/equiv,$(A1_USED_SPARES),$(A1_RTL),$(A1_SYNTH_DIR))
	touch $@

# Masks that A1 may change: the base masks are held by the check of the
# frozen start in sign-off, and the patch routes on met1 to met3 alone.
A1_MASK_LAYERS := li1 mcon met1 via met2 via2 met3
A1_MASK_DIR := $(A1_DIR)/masks

define compare_a1_masks
mkdir -p $(A1_MASK_DIR)
python3 scripts/compare_masks.py --before $(ECO_DIR)/final.gds --after $(A1_LAYOUT_DIR)/final.gds --top $(TOP) \
  --allow $(A1_MASK_LAYERS) --report $(1)
endef

# changed masks of A1's GDS against the ECO's
check-a1-masks: $(STAMP_DIR)/eco_gds.done $(A1_STAMP_DIR)/gds.done
	$(call compare_a1_masks,$(A1_MASK_DIR)/masks.rpt)

# SIGNOFF_FLAGS=--record renews A1's rows of runs/signoff.csv
signoff-a1-run: a1
	$(SIGNOFF) run signoff/$(TOP)_a1.toml -j $(LAYOUT_THREADS) --out $(A1_SIGNOFF_OUT)/$(TOP)_a1 $(SIGNOFF_FLAGS)

signoff-a1-idle: a1
	$(SIGNOFF) run signoff/$(TOP)_a1_idle.toml --only $(IDLE_CHECKS) --out $(A1_SIGNOFF_OUT)/$(TOP)_a1_idle \
	  -j $(LAYOUT_THREADS)

signoff-a1-scan:
	$(MAKE) --no-print-directory check-scan $(A1_CHECKS)

signoff-a1-xprop: a1-rtl
	$(MAKE) --no-print-directory check-xprop $(A1_CHECKS)

signoff-a1-revision:
	$(MAKE) --no-print-directory check-revision $(A1_CHECKS)

signoff-a1-clock:
	$(MAKE) --no-print-directory check-clock $(A1_CHECKS)

signoff-a1-utilization:
	$(MAKE) --no-print-directory check-utilization $(A1_CHECKS)

# Spare cells of A1's final layout, those that the patch uses marked. The
# reach over the spares left is a figure: revision A0 promised one spare of
# each kind within 250 um, and A1 has taken some of them.
signoff-a1-spares: $(A1_STAMP_DIR)/gds.done
	mkdir -p $(A1_DIR)/spares
	$(SPARE_CHECK) --def $(A1_LAYOUT_DIR)/final.def --used $(A1_USED_SPARES) --reach-figure \
	  --table $(A1_DIR)/spares/spares_{name}.csv
