# Revision A1: a metal-only change of the ECO layout, built under build/a1

A1_DIR := $(BUILD)/a1
A1_STAMP_DIR := $(A1_DIR)/stamps
A1_RTL_DIR := $(A1_DIR)/rtl
A1_RTL := $(patsubst rtl/%,$(A1_RTL_DIR)/%,$(RTL))
A1_REVISION := 0xA1
A1_SYNTH_DIR := $(A1_DIR)/synth
A1_LAYOUT_DIR := $(A1_DIR)/layout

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
