# Revision A1: a metal-only change of the ECO layout, built under build/a1

A1_DIR := $(BUILD)/a1
A1_STAMP_DIR := $(A1_DIR)/stamps
A1_RTL_DIR := $(A1_DIR)/rtl
A1_RTL := $(patsubst rtl/%,$(A1_RTL_DIR)/%,$(RTL))
A1_REVISION := 0xA1

.PHONY: a1-rtl

a1-rtl: $(A1_STAMP_DIR)/rtl.done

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

# the layout of revision A1
include eco/a1/patch.mk
