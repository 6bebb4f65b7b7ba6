# Revision 3 layout

# Revision 3 runs the flow in its own folder, on the updated kit and in the
# outline, pins, macro places and grid of the released ECO layout, as the
# grade does. REV3_BUILD and REV3_FILES may name a scratch folder and
# another file list for a trial.
REV3_BUILD ?= build/$(FLOW_TOP)_rev3
REV3_FILES ?= $(rev3_files)
REV3_CONFIG = flow/$(FLOW_TOP)_rev3/config.tcl
rev3_outline = $(ECO_BUILD)/final/$(FLOW_TOP).def
rev3_flow = $(MAKE) -s FLOW_BUILD=$(REV3_BUILD) FLOW_FILES=$(REV3_FILES) FLOW_CONFIG=$(REV3_CONFIG) \
  FLOW_SCRIPTS=flow/$(FLOW_TOP)_rev3 FLOW_SDC=$(PORT_SDC) \
  FLOW_FLOORPLAN_INPUTS="$(rev3_outline) $(KIT_DIR)/ban_list.txt $(KIT_DIR)/setRC.tcl flow/$(FLOW_TOP)_1188/floorplan.tcl" \
  FLOW_ROUTE_INPUTS=flow/port_reference.tcl
rev3_layout = $(REV3_BUILD)/final/$(FLOW_TOP).def
rev3_netlist = $(REV3_BUILD)/final/$(FLOW_TOP).v
rev3_chains = $(REV3_BUILD)/place/scan_chains.txt

# Scripts that the revision's stages source besides the released ones
ifeq ($(FLOW_BUILD),$(REV3_BUILD))
place_inputs += flow/$(FLOW_TOP)_rev3/spares.tcl eco/spare_grid.tcl
cts_inputs += flow/$(FLOW_TOP)_rev3/clock_balance.tcl flow/$(FLOW_TOP)_rev3/trunk.tcl
route_inputs += flow/$(FLOW_TOP)_rev3/trunk.tcl
endif

# The inner make, whose flow folder is the revision's, runs the stages
ifneq ($(FLOW_BUILD),$(REV3_BUILD))

# Stages of the revision, each restarting when its inputs' content changed
.PHONY: rev3-synth rev3-floorplan rev3-place rev3-cts rev3-route rev3
rev3-synth: $(kit_products) $(REV3_FILES)
	$(rev3_flow) synth
rev3-floorplan: rev3-synth $(rev3_outline)
	$(rev3_flow) floorplan
rev3-place: rev3-floorplan
	$(rev3_flow) place
rev3-cts: rev3-place
	$(rev3_flow) cts
rev3-route: rev3-cts
	$(rev3_flow) route
$(rev3_layout) $(rev3_netlist) &: rev3-route
	$(rev3_flow) gds

# Build the patched RTL and bench that the revision's design file names
rev3: $(rev3_layout) $(rev3_files) $(rev3_bench)

# Checks of the revision
.PHONY: rev3-check-floorplan rev3-check-routed rev3-check-route rev3-check-banned rev3-compare-macros
.PHONY: rev3-spare-check rev3-equivalence rev3-scan-shift rev3-picture
rev3-check-floorplan: rev3-place
	$(rev3_flow) check-floorplan
rev3-check-routed: rev3-route
	$(rev3_flow) check-routed
rev3-check-banned: rev3
	python3 scripts/check_banned.py --netlist $(rev3_netlist) --ban-list $(KIT_DIR)/ban_list.txt
rev3-compare-macros: rev3
	python3 scripts/compare_macros.py --frozen $(rev3_outline) --layout $(rev3_layout)
rev3-equivalence: rev3
	$(rev3_flow) equivalence-routed
rev3-scan-shift: rev3
	$(rev3_flow) scan-shift-routed

# Clock report with every macro clock pin, and the SLVT share, under the updated RC
rev3_check_log = $(REV3_BUILD)/final/check_$(1).log
rev3_check_verdict = > $(call rev3_check_log,$(1)) 2>&1 || status=1; grep -E '^(PASS|FAIL)' $(call rev3_check_log,$(1))
rev3-check-route: rev3
	@status=0; \
	for corner in SS TT FF; do \
	  FLOW_BUILD_DIR=$(REV3_BUILD) FLOW_CONFIG=$(REV3_CONFIG) CLOCK_CORNER=$$corner CLOCK_MACRO_PINS=1 \
	    $(call lay_out,scripts/clock_report.tcl) $(call rev3_check_verdict,clock_$$corner); \
	done; \
	FLOW_BUILD_DIR=$(REV3_BUILD) FLOW_CONFIG=$(REV3_CONFIG) $(call lay_out,scripts/slvt_share.tcl) \
	  $(call rev3_check_verdict,slvt_share); \
	echo "rev3-check-route: exit $$status"; exit $$status

# The clusters placed with the design: the spare base's checks, each cluster
# whole and clear of the macro halos, and every kind within the reach
rev3-spare-check: rev3
	@mkdir -p $(REV3_BUILD)/check
	$(call run_stage,spare_check,python3 scripts/check_spares.py --layout $(rev3_layout) --chains $(rev3_chains) \
	  --ban-list $(KIT_DIR)/ban_list.txt --platform $(KIT_DIR)/flow/platforms/asap7 \
	  --cluster-spread 4.0 --macro-halo 1.0 --scan-enable-port scan_en,$(REV3_BUILD)/check)

# Picture of the routed layout with the memory gates and spare clusters marked
rev3_picture = $(REV3_BUILD)/final_picture/$(FLOW_TOP).png
$(rev3_picture): $(rev3_layout) flow/pictures_rev3.tcl flow/setup.tcl $(REV3_CONFIG)
	@mkdir -p $(REV3_BUILD)/final_picture
	$(call run_stage,final_picture,FLOW_BUILD_DIR=$(REV3_BUILD) FLOW_CONFIG=$(REV3_CONFIG) FLOW_PICTURE_STAGE=final \
	  FLOW_PICTURE_DIR=final_picture $(call open_layout,flow/pictures_rev3.tcl),$(REV3_BUILD)/final_picture,$@)

rev3-picture: $(rev3_picture)

# Shrink the revision's picture for the documents
doc/layout_rev3.png: $(rev3_picture)
	convert $< -resize 1000x $@

endif
