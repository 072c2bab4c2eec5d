# Revision A1 layout: the patch on A0's ECO database, its stubs and its views

A1_LAYOUT_DIR := $(A1_DIR)/layout
A1_REPORT_DIR := $(A1_LAYOUT_DIR)/reports
A1_LIST := eco/a1/used_spares.txt
A1_TABLE := eco/a1/patch_table.csv
A1_STUBS := eco/a1/stub_route.py

.PHONY: a1-layout a1-gds a1-timing check-a1-table

a1-layout: $(A1_STAMP_DIR)/finish.done
a1-gds: $(A1_STAMP_DIR)/gds.done
a1-timing: $(A1_STAMP_DIR)/estimate.done $(A1_STAMP_DIR)/final_timing.done $(A1_STAMP_DIR)/terms.done

A1_STAGES := patch estimate route finish antenna gds final_timing terms
A1_DONE := $(foreach stage,$(A1_STAGES),$(A1_STAMP_DIR)/$(stage).done $(A1_STAMP_DIR)/$(stage).hash)
$(A1_DONE): private STAMP_DIR := $(A1_STAMP_DIR)
$(A1_DONE): private LAYOUT_DIR := $(A1_LAYOUT_DIR)
$(A1_DONE): private REPORT_DIR := $(A1_REPORT_DIR)
$(A1_DONE): private SPEF_DIR := $(A1_LAYOUT_DIR)
$(A1_DONE): private LIBS := $(ECO_LIBS)
$(A1_DONE): private FAST_LIBS := $(ECO_FAST_LIBS)
$(A1_DONE): private RC_FILE := $(ECO_RC_FILE)
$(A1_DONE): private RC_RULES_MAX := $(ECO_RULES_MAX)
$(A1_DONE): private RC_RULES_MIN := $(ECO_RULES_MIN)
$(A1_DONE): private ANTENNA_LIST := $(A1_REPORT_DIR)/final_antennas.list

# Netlist edits on A0's ECO database, by name and checked by function
$(A1_STAMP_DIR)/patch.hash: $(STAMP_DIR)/eco_finish.done FORCE
	$(call update_hash,eco/a1/patch.tcl $(ECO_COMMON) $(ECO_DIR)/final.odb)
$(A1_STAMP_DIR)/patch.done: export PATCH_EDITS := $(A1_REPORT_DIR)/patch_edits.tsv
$(A1_STAMP_DIR)/patch.done: $(A1_STAMP_DIR)/patch.hash
	mkdir -p $(A1_REPORT_DIR)
	ln -sfn $(abspath $(ECO_DIR)/final.odb) $(A1_LAYOUT_DIR)/0_eco.odb
	$(call layout_stage,eco/a1/patch.tcl,0_eco,1_patch)
	grep -E '^patch: dont_touch' $(A1_LAYOUT_DIR)/1_patch.log
	touch $@

# setup and hold of each term on wires estimated from placement
$(A1_STAMP_DIR)/estimate.hash: $(A1_STAMP_DIR)/patch.done FORCE
	$(call update_hash,eco/a1/term_timing.tcl $(ECO_COMMON) $(A1_LAYOUT_DIR)/1_patch.odb)
$(A1_STAMP_DIR)/estimate.done: export TERM_TIMING := $(A1_REPORT_DIR)/patch_timing_estimate.tsv
$(A1_STAMP_DIR)/estimate.done: export SPEF_DIR :=
$(A1_STAMP_DIR)/estimate.done: $(A1_STAMP_DIR)/estimate.hash
	$(call layout_stage,eco/a1/term_timing.tcl,1_patch,1_estimate)
	grep -E '^terms: ' $(A1_LAYOUT_DIR)/1_estimate.log
	touch $@

# Stubs on met1 to met3 and the new nets, routed in a scratch design of the
# patch's window with every other wire held, then spliced into the patched DEF
$(A1_STAMP_DIR)/route.hash: $(A1_STAMP_DIR)/patch.done FORCE
	$(call update_hash,$(A1_STUBS) eco/a1/stub_route.tcl $(ECO_DIR)/final.def $(A1_LAYOUT_DIR)/1_patch.def $(LEFS))
$(A1_STAMP_DIR)/route.done: $(A1_STAMP_DIR)/route.hash
	python3 $(A1_STUBS) prepare --before $(ECO_DIR)/final.def --patched $(A1_LAYOUT_DIR)/1_patch.def \
	  --lef $(filter-out %.tlef,$(LEFS)) --plan $(A1_REPORT_DIR)/stub_plan.json --scratch $(A1_LAYOUT_DIR)/scratch.def \
	  > $(A1_LAYOUT_DIR)/2_prepare.log || { tail $(A1_LAYOUT_DIR)/2_prepare.log; exit 1; }
	grep -E 'stubs: (a1_stub|scratch)' $(A1_LAYOUT_DIR)/2_prepare.log
	SCRATCH_DEF=$(A1_LAYOUT_DIR)/scratch.def ROUTED_DEF=$(A1_LAYOUT_DIR)/scratch_routed.def \
	  /usr/bin/time -f '%e s' -o $(A1_LAYOUT_DIR)/2_stubs.seconds \
	  $(subst {script},eco/a1/stub_route.tcl,$(LAYOUT_TOOL)) > $(A1_LAYOUT_DIR)/2_stubs.log 2>&1 \
	  || { tail -20 $(A1_LAYOUT_DIR)/2_stubs.log; exit 1; }
	python3 $(A1_STUBS) splice --before $(ECO_DIR)/final.def --patched $(A1_LAYOUT_DIR)/1_patch.def \
	  --lef $(filter-out %.tlef,$(LEFS)) --plan $(A1_REPORT_DIR)/stub_plan.json --routed $(A1_LAYOUT_DIR)/scratch_routed.def \
	  --output $(A1_LAYOUT_DIR)/2_route.def > $(A1_LAYOUT_DIR)/2_splice.log || { tail $(A1_LAYOUT_DIR)/2_splice.log; exit 1; }
	cat $(A1_LAYOUT_DIR)/2_splice.log
	touch $@

# final database, DEF and netlist from the spliced DEF
$(A1_STAMP_DIR)/finish.hash: $(A1_STAMP_DIR)/route.done FORCE
	$(call update_hash,eco/a1/finish.tcl $(A1_LAYOUT_DIR)/2_route.def $(LEFS))
$(A1_STAMP_DIR)/finish.done: export INPUT_DEF := $(A1_LAYOUT_DIR)/2_route.def
$(A1_STAMP_DIR)/finish.done: $(A1_STAMP_DIR)/finish.hash
	$(call layout_stage,eco/a1/finish.tcl,,final)
	grep -E '^finish: ' $(A1_LAYOUT_DIR)/final.log
	touch $@

# antennas of the final layout by the full rules, as in the flow
$(A1_STAMP_DIR)/antenna.hash: $(A1_STAMP_DIR)/finish.done FORCE
	$(call update_hash,flow/antenna_check.tcl $(PLATFORM_LEFS) $(A1_LAYOUT_DIR)/final.def)
$(A1_STAMP_DIR)/antenna.done: $(A1_STAMP_DIR)/antenna.hash
	$(call antenna_check,final,ANTENNA_STRICT=1)
	touch $@

# GDS of revision A1
$(A1_STAMP_DIR)/gds.hash: $(A1_STAMP_DIR)/antenna.done FORCE
	$(call update_hash,scripts/merge_gds.py $(A1_LAYOUT_DIR)/final.def $(LEFS) $(CELL_GDS) $(KLAYOUT_TECH))
$(A1_STAMP_DIR)/gds.done: $(A1_STAMP_DIR)/gds.hash
	$(PYTHON_EXE) scripts/merge_gds.py --def $(A1_LAYOUT_DIR)/final.def --tech $(KLAYOUT_TECH) --lef $(LEFS) \
	  --gds $(CELL_GDS) --top $(TOP) --out $(A1_LAYOUT_DIR)/final.gds > $(A1_LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail $(A1_LAYOUT_DIR)/gds.log; exit 1; }
	cat $(A1_LAYOUT_DIR)/gds.log
	touch $@

# routed parasitics with the updated rules, and the timing on them
A1_SPEFS := $(A1_LAYOUT_DIR)/final_max.spef $(A1_LAYOUT_DIR)/final_min.spef
$(A1_LAYOUT_DIR)/final_max.spef: $(A1_STAMP_DIR)/finish.done flow/views/parasitics.tcl $(LEFS) $(ECO_RULES_MAX)
	$(call routed_parasitics,$(A1_LAYOUT_DIR)/final.def,$(ECO_RULES_MAX),$(A1_LAYOUT_DIR)/final_max_spef.log)
$(A1_LAYOUT_DIR)/final_min.spef: $(A1_STAMP_DIR)/finish.done flow/views/parasitics.tcl $(LEFS) $(ECO_RULES_MIN)
	$(call routed_parasitics,$(A1_LAYOUT_DIR)/final.def,$(ECO_RULES_MIN),$(A1_LAYOUT_DIR)/final_min_spef.log)

$(A1_STAMP_DIR)/final_timing.hash: $(A1_STAMP_DIR)/finish.done $(A1_SPEFS) FORCE
	$(call update_hash,flow/final_timing.tcl flow/clock_figures.tcl $(ECO_COMMON) $(A1_LAYOUT_DIR)/final.odb $(A1_SPEFS))
$(A1_STAMP_DIR)/final_timing.done: $(A1_STAMP_DIR)/final_timing.hash
	$(call layout_stage,flow/final_timing.tcl,final,final_timing)
	cat $(A1_REPORT_DIR)/final_wns.rpt $(A1_REPORT_DIR)/final_clock.rpt
	touch $@

# setup and hold of each term on the routed parasitics
$(A1_STAMP_DIR)/terms.hash: $(A1_STAMP_DIR)/finish.done $(A1_SPEFS) FORCE
	$(call update_hash,eco/a1/term_timing.tcl $(ECO_COMMON) $(A1_LAYOUT_DIR)/final.odb $(A1_SPEFS))
$(A1_STAMP_DIR)/terms.done: export TERM_TIMING := $(A1_REPORT_DIR)/patch_timing_routed.tsv
$(A1_STAMP_DIR)/terms.done: $(A1_STAMP_DIR)/terms.hash
	$(call layout_stage,eco/a1/term_timing.tcl,final,final_terms)
	grep -E '^terms: ' $(A1_LAYOUT_DIR)/final_terms.log
	touch $@

# The patch table from the edits, the stubs and both timings, against the
# committed one, and the list of used spares against the table
check-a1-table: $(A1_STAMP_DIR)/estimate.done $(A1_STAMP_DIR)/terms.done
	python3 eco/a1/patch_table.py --edits $(A1_REPORT_DIR)/patch_edits.tsv --plan $(A1_REPORT_DIR)/stub_plan.json \
	  --def $(A1_LAYOUT_DIR)/final.def --estimate $(A1_REPORT_DIR)/patch_timing_estimate.tsv \
	  --routed $(A1_REPORT_DIR)/patch_timing_routed.tsv --table $(A1_REPORT_DIR)/patch_table.csv \
	  --used $(A1_REPORT_DIR)/used_spares.txt --nets $(A1_REPORT_DIR)/patch_nets.csv
	diff $(A1_TABLE) $(A1_REPORT_DIR)/patch_table.csv
	diff eco/a1/patch_nets.csv $(A1_REPORT_DIR)/patch_nets.csv
	diff $(A1_LIST) $(A1_REPORT_DIR)/used_spares.txt

# The loads that the patch never touched, on the nets that it joins, keep
# their wiring. Their slack moves only by the pin and stub that the net
# gains: none may go negative, and the loads of frame_err's local copy and of
# the core clear may lose at most 50 ps.
A1_JOINED_NETS := _00624_ _00843_ _00851_ _01175_ _36031_ net2462 net8135 net9683 \
  spare_adapt_3_sdfrtp_1_clk_core_scan u_ahb.phase_word[0] u_ahb.phase_word[1] u_ahb.phase_word[2]
define load_slacks
INPUT_DB=$(1)/final.odb SPEF_DIR=$(1) LOAD_SLACKS=$(2) JOINED_NETS="$(A1_JOINED_NETS)" \
  PATCH_CELLS="$$(grep -v '^#' $(A1_TABLE) | cut -d, -f2 | tail -n +2 | tr -d '\\' | tr '\n' ' ')" \
  LIBS="$(ECO_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" RC_FILE=$(ECO_RC_FILE) \
  $(subst {script},eco/a1/load_slacks.tcl,$(LAYOUT_TOOL)) > $(basename $(2)).log 2>&1 || { tail $(basename $(2)).log; exit 1; }
grep -E '^loads: ' $(basename $(2)).log
endef

.PHONY: check-a1-loads
check-a1-loads: $(A1_STAMP_DIR)/final_timing.done $(STAMP_DIR)/eco_timing.done
	$(call load_slacks,$(ECO_DIR),$(A1_REPORT_DIR)/loads_a0.tsv)
	$(call load_slacks,$(A1_LAYOUT_DIR),$(A1_REPORT_DIR)/loads_a1.tsv)
	python3 eco/a1/compare_loads.py $(A1_REPORT_DIR)/loads_a0.tsv $(A1_REPORT_DIR)/loads_a1.tsv --held net2462 net9683 --tolerance 0.05
