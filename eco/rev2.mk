# Revision 2, a metal-only change on the spare base

REV2_BUILD ?= build/$(FLOW_TOP)_rev2
rev2_sources = $(REV2_BUILD)/src
rev2_files = $(rev2_sources)/rtl/files.f
rev2_bench = $(rev2_sources)/tb/cce_slice_tb.sv
rev2_synth = $(REV2_BUILD)/synth/$(FLOW_TOP).v
rev2_flow = $(MAKE) -s FLOW_BUILD=$(REV2_BUILD) FLOW_FILES=$(rev2_files) FLOW_CONFIG=$(ECO_CONFIG) FLOW_SDC=$(PORT_SDC) \
  ECO_FROM=$(ECO_FROM)

# Patch copies of the released RTL and testbench, the register port's patch last
# The file list of the copy names its files from the repository root, as
# the released one does.
$(rev2_files): rtl/files.f $(wildcard rtl/*.sv) eco/rev2/rtl.patch eco/port/rtl.patch
	rm -rf $(rev2_sources)/rtl
	mkdir -p $(rev2_sources)
	cp -r rtl $(rev2_sources)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(rev2_sources) < eco/rev2/rtl.patch
	patch -s -p1 --no-backup-if-mismatch -d $(rev2_sources) < eco/port/rtl.patch
	sed -i 's#^rtl/#$(rev2_sources)/rtl/#' $@

$(rev2_bench): $(wildcard tb/*.sv tb/*.sh tb/models/*.sv) eco/rev2/tb.patch
	rm -rf $(rev2_sources)/tb
	mkdir -p $(rev2_sources)
	cp -r tb $(rev2_sources)/tb
	patch -s -p1 --no-backup-if-mismatch -d $(rev2_sources) < eco/rev2/tb.patch

.PHONY: rev2-sources rev2-synth
rev2-sources: $(rev2_files) $(rev2_bench)

# Synthesis of the patched RTL with the released settings
# The inner make, whose flow folder is the revision's, reruns synthesis only
# when the copy's content changed.
ifneq ($(FLOW_BUILD),$(REV2_BUILD))
$(rev2_synth): $(rev2_files) flow_always
	$(rev2_flow) synth
rev2-synth: $(rev2_synth)

# Compare the synthesized netlists of the two revisions, both with the
# register port's patch
# Three registers are new and five change their next state: rdata bits 1
# and 0, both response errors and the glyph matcher's eligibility.
rev2_changes = $(REV2_BUILD)/synth/changed_registers.tsv
$(rev2_changes): $(rev2_synth) $(port_synth) scripts/compare_netlists.py
	python3 scripts/compare_netlists.py --before $(port_synth) --after $(rev2_synth) --expect 8 --out $@

# Find the released signals that the change reads in the spare base's netlist
rev2_candidates = $(REV2_BUILD)/route/candidates.tcl
$(rev2_candidates): $(spare_netlist) eco/rev2/signals.txt scripts/find_nets.py scripts/compare_netlists.py
	@mkdir -p $(REV2_BUILD)/route
	python3 scripts/find_nets.py --netlist $(spare_netlist) --signals eco/rev2/signals.txt --out $@

# Connect spares into the change and route it, changing no cell
rev2_route = $(REV2_BUILD)/route/$(FLOW_TOP).odb
rev2_layout = $(REV2_BUILD)/final/$(FLOW_TOP).def
rev2_netlist = $(REV2_BUILD)/final/$(FLOW_TOP).v
rev2_gds = $(REV2_BUILD)/final/$(FLOW_TOP).gds
rev2_environment = FLOW_BUILD_DIR=$(REV2_BUILD) FLOW_CONFIG=$(ECO_CONFIG) ECO_KIT_DIR=$(KIT_DIR) REV2_START=$(spare_route) \
  REV2_CANDIDATES=$(rev2_candidates)
rev2_route_products = $(rev2_route) $(REV2_BUILD)/route/$(FLOW_TOP).def $(REV2_BUILD)/route/$(FLOW_TOP).v \
  $(REV2_BUILD)/route/summary.txt $(REV2_BUILD)/route/spares_used.tsv
rev2_final_products = $(rev2_layout) $(rev2_netlist) $(REV2_BUILD)/final/views.txt $(rev2_gds)
$(rev2_route): $(spare_route) $(rev2_candidates) $(rev2_changes) $(kit_products) eco/rev2.tcl $(eco_common) \
  flow/setup_corners.tcl
	$(call run_stage,rev2,$(rev2_environment) $(call lay_out,eco/rev2.tcl),$(REV2_BUILD)/route,$(rev2_route_products))

$(rev2_layout) $(rev2_netlist) $(rev2_gds) &: $(rev2_route) flow/$(FLOW_TOP)/finish.tcl flow/merge_gds.py
	@mkdir -p $(REV2_BUILD)/final
	$(call run_stage,final,FLOW_BUILD_DIR=$(REV2_BUILD) $(call lay_out,flow/$(FLOW_TOP)/finish.tcl) && \
	  klayout -zz -rd def_file=$(rev2_layout) -rd views=$(REV2_BUILD)/final/views.txt \
	    -rd top_name=$(FLOW_TOP) -rd out_file=$(rev2_gds) -r flow/merge_gds.py,$(REV2_BUILD)/final,$(rev2_final_products))

.PHONY: rev2 rev2-check-routed rev2-check-banned rev2-compare-macros rev2-check-route rev2-equivalence rev2-scan-shift \
  rev2-compare

# Build what the revision's sign-off reads besides its own layout: the
# patched RTL and bench, their synthesis, the spare base's final layout and
# the kit's rules
rev2: $(rev2_gds) $(rev2_files) $(rev2_bench) $(rev2_synth) $(spare_layout) $(kit_products)

# Router markers and slack of the revision against signoff/pending
rev2-check-routed: $(rev2_route)
	python3 scripts/check_routed.py --summary $(REV2_BUILD)/route/summary.txt --pending signoff/pending

rev2-check-banned: $(rev2_netlist) $(kit_products)
	python3 scripts/check_banned.py --netlist $(rev2_netlist) --ban-list $(KIT_DIR)/ban_list.txt

# Every macro where the spare base has it
rev2-compare-macros: $(rev2_layout) $(spare_layout)
	python3 scripts/compare_macros.py --frozen $(spare_layout) --layout $(rev2_layout)

# Equivalence of the revision's netlist with the patched RTL, against its synthesis
# The checker pairs registers by name, so it reads a copy of the netlist in
# which each spare flop that the change uses is named as the register it became.
rev2_spares = $(REV2_BUILD)/route/spares_used.tsv
rev2_named_netlist = $(REV2_BUILD)/final/$(FLOW_TOP).named.v
$(rev2_named_netlist): $(rev2_netlist) $(rev2_route) scripts/name_spare_flops.py
	python3 scripts/name_spare_flops.py --netlist $(rev2_netlist) --table $(rev2_spares) --out $@

rev2-equivalence: $(rev2_named_netlist) $(rev2_files)
	$(rev2_flow) equivalence EQUIVALENCE_NETLIST=$(rev2_named_netlist) EQUIVALENCE_DIR=$(REV2_BUILD)/equivalence

# Next state of every register of the revision's netlist against the patched
# RTL's synthesis, on the same random values, in functional mode
rev2-compare: $(rev2_netlist) $(rev2_synth)
	python3 scripts/compare_netlists.py --before $(rev2_netlist) --after $(rev2_synth) --rename-table $(rev2_spares) \
	  --constant scan_en=0 --constant scan_mode=0 --pins D --ignore-removed --expect 0 --out $(REV2_BUILD)/final/compare.tsv

# Scan shift of the revision's netlist through the spare base's chains
rev2-scan-shift: $(rev2_netlist)
	$(MAKE) -s scan-shift SCAN_SHIFT_NETLIST=$(rev2_netlist) SCAN_SHIFT_DIR=$(REV2_BUILD)/scan_shift \
	  scan_chains=$(spare_chains)

# Clock and flavour checks of the revision under the updated RC
rev2_check_log = $(REV2_BUILD)/final/check_$(1).log
rev2_check_verdict = > $(call rev2_check_log,$(1)) 2>&1 || status=1; grep -E '^(PASS|FAIL)' $(call rev2_check_log,$(1))
rev2-check-route: $(rev2_layout) $(kit_products)
	@status=0; \
	for corner in SS TT FF; do \
	  FLOW_HOME=$$(realpath $(KIT_DIR)/flow) FLOW_BUILD_DIR=$(REV2_BUILD) FLOW_CONFIG=$(ECO_CONFIG) CLOCK_CORNER=$$corner \
	    $(call lay_out,scripts/clock_report.tcl) $(call rev2_check_verdict,clock_$$corner); \
	done; \
	FLOW_BUILD_DIR=$(REV2_BUILD) $(call lay_out,scripts/slvt_share.tcl) $(call rev2_check_verdict,slvt_share); \
	echo "rev2-check-route: exit $$status"; exit $$status

endif

# ---------------------------------------------------------------------------
# Verification of revision 2: cases, testbench runs and four-state check

rev2_cases_check = $(REV2_BUILD)/cases_check

.PHONY: rev2-cases check-rev2-cases rev2-bench rev2-four-state

# Regenerate tests/cases/rev2 from the model
rev2-cases:
	python3 model/gen_cases.py --rev2

# Check that the committed cases of the revision equal what the model writes
check-rev2-cases:
	rm -rf $(rev2_cases_check)
	python3 model/gen_cases.py --rev2 $(rev2_cases_check)
	diff -r -x README.rst tests/cases/rev2 $(rev2_cases_check)

# Every run of the patched bench on the patched RTL, in Verilator
rev2-bench: $(rev2_files) $(rev2_bench)
	bash $(rev2_sources)/tb/run.sh verilator

# Control outputs of the patched RTL after reset, in four states
rev2-four-state: $(rev2_files)
	RTL_FILES=$(rev2_files) FOUR_STATE_BUILD=$(REV2_BUILD)/four_state bash scripts/four_state.sh
