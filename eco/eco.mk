# Late kit update, taken by ECO on the frozen route

# Folders: the updated kit, the frozen flow that the ECO starts from, and its own
KIT_DIR ?= build/kit
ECO_FROM ?= $(FLOW_BUILD)
ECO_START ?= $(ECO_FROM)/route/$(FLOW_TOP).odb
ECO_BUILD ?= build/$(FLOW_TOP)_eco

# Settings of the ECO, the spare base and revision 2: the released ones with
# the register port's constraints
# The stages name these files rather than the caller's, so that a make with
# another flow configuration, such as an equivalence run, sees them unchanged.
ECO_CONFIG = flow/$(FLOW_TOP)_eco/config.tcl
eco_common = $(ECO_CONFIG) flow/$(FLOW_TOP)/config.tcl flow/setup.tcl $(PORT_SDC) tools/tools.mk

kit_products = $(KIT_DIR)/ban_list.txt $(KIT_DIR)/ban_rules.tsv $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
eco_route = $(ECO_BUILD)/route/$(FLOW_TOP).odb
eco_layout = $(ECO_BUILD)/final/$(FLOW_TOP).def
eco_netlist = $(ECO_BUILD)/final/$(FLOW_TOP).v
eco_gds = $(ECO_BUILD)/final/$(FLOW_TOP).gds
eco_environment = FLOW_BUILD_DIR=$(ECO_BUILD) FLOW_CONFIG=$(ECO_CONFIG) ECO_KIT_DIR=$(KIT_DIR) ECO_START=$(ECO_START)
eco_route_products = $(eco_route) $(ECO_BUILD)/route/$(FLOW_TOP).def $(ECO_BUILD)/route/$(FLOW_TOP).v \
  $(ECO_BUILD)/route/summary.txt
eco_final_products = $(eco_layout) $(eco_netlist) $(ECO_BUILD)/final/views.txt $(eco_gds)

# Write the ban list, the layer RC and the extraction rules of the update
$(kit_products) &: scripts/kit_update.py
	python3 scripts/kit_update.py --out $(KIT_DIR)

# Replace the banned cells, repair and route on the frozen database
$(eco_route): $(ECO_START) $(kit_products) eco/eco.tcl $(eco_common) flow/setup_corners.tcl
	@mkdir -p $(ECO_BUILD)/route
	$(call run_stage,eco,$(eco_environment) $(call lay_out,eco/eco.tcl),$(ECO_BUILD)/route,$(eco_route_products))

# Write the layout, the netlist and the GDS as the frozen flow does
$(eco_layout) $(eco_netlist) $(eco_gds) &: $(eco_route) flow/$(FLOW_TOP)/finish.tcl flow/merge_gds.py
	@mkdir -p $(ECO_BUILD)/final
	$(call run_stage,final,FLOW_BUILD_DIR=$(ECO_BUILD) $(call lay_out,flow/$(FLOW_TOP)/finish.tcl) && \
	  klayout -zz -rd def_file=$(eco_layout) -rd views=$(ECO_BUILD)/final/views.txt \
	    -rd top_name=$(FLOW_TOP) -rd out_file=$(eco_gds) -r flow/merge_gds.py,$(ECO_BUILD)/final,$(eco_final_products))

.PHONY: kit-update eco eco-check-banned eco-compare-macros eco-equivalence eco-scan-shift eco-check-route
kit-update: $(kit_products)

# Build what the ECO's sign-off reads besides its own layout: the frozen
# synthesis and final layout, and the kit's extraction rules
eco: $(eco_gds) $(ECO_FROM)/synth/$(FLOW_TOP).v $(ECO_FROM)/final/$(FLOW_TOP).def $(kit_products)

# No banned cell in the ECO netlist
eco-check-banned: $(eco_netlist) $(kit_products)
	python3 scripts/check_banned.py --netlist $(eco_netlist) --ban-list $(KIT_DIR)/ban_list.txt

# Every macro where the frozen layout has it
eco-compare-macros: $(eco_layout) $(ECO_FROM)/final/$(FLOW_TOP).def
	python3 scripts/compare_macros.py --frozen $(ECO_FROM)/final/$(FLOW_TOP).def --layout $(eco_layout)

# Equivalence of the ECO netlist with the patched RTL, against its synthesis
eco-equivalence: $(eco_netlist) $(port_synth)
	$(port_flow) equivalence EQUIVALENCE_NETLIST=$(eco_netlist) EQUIVALENCE_DIR=$(ECO_BUILD)/equivalence

# Scan shift of the ECO netlist through the frozen chains
eco-scan-shift: $(eco_netlist)
	$(MAKE) -s scan-shift FLOW_BUILD=$(ECO_FROM) SCAN_SHIFT_NETLIST=$(eco_netlist) SCAN_SHIFT_DIR=$(ECO_BUILD)/scan_shift

# Clock and flavour checks of the ECO layout under the updated RC, with logs in final/
# The clock report reads the platform folder, so it runs on the kit copy
# that kit_update.py links, whose setRC.tcl and rules are the updated ones.
eco_check_log = $(ECO_BUILD)/final/check_$(1).log
eco_check_verdict = > $(call eco_check_log,$(1)) 2>&1 || status=1; grep -E '^(PASS|FAIL)' $(call eco_check_log,$(1))

eco-check-route: $(eco_layout) $(kit_products)
	@status=0; \
	for corner in SS TT FF; do \
	  FLOW_HOME=$$(realpath $(KIT_DIR)/flow) FLOW_BUILD_DIR=$(ECO_BUILD) FLOW_CONFIG=$(ECO_CONFIG) CLOCK_CORNER=$$corner \
	    $(call lay_out,scripts/clock_report.tcl) $(call eco_check_verdict,clock_$$corner); \
	done; \
	FLOW_BUILD_DIR=$(ECO_BUILD) $(call lay_out,scripts/slvt_share.tcl) $(call eco_check_verdict,slvt_share); \
	echo "eco-check-route: exit $$status"; exit $$status

# Router markers and slack of the ECO against signoff/pending
.PHONY: eco-check-routed
eco-check-routed: $(eco_route)
	python3 scripts/check_routed.py --summary $(ECO_BUILD)/route/summary.txt --pending signoff/pending
