# Revision 3 in the compact outline

# The compact design builds revision 3's patched RTL and bench, copied from
# the revision's folder, in an outline, pins, macro places and grid of its
# own. COMPACT_BUILD may name a scratch folder for a trial.
COMPACT_BUILD ?= build/$(FLOW_TOP)_compact
COMPACT_CONFIG = flow/$(FLOW_TOP)_compact/config.tcl
compact_sources = $(COMPACT_BUILD)/src
compact_files = $(compact_sources)/rtl/files.f
compact_bench = $(compact_sources)/tb/cce_slice_tb.sv
compact_pin_order = $(ECO_BUILD)/final/$(FLOW_TOP).def
compact_flow = $(MAKE) -s FLOW_BUILD=$(COMPACT_BUILD) FLOW_FILES=$(compact_files) FLOW_CONFIG=$(COMPACT_CONFIG) \
  FLOW_SCRIPTS=flow/$(FLOW_TOP)_compact FLOW_SDC=$(PORT_SDC) \
  FLOW_FLOORPLAN_INPUTS="$(compact_pin_order) $(KIT_DIR)/ban_list.txt $(KIT_DIR)/setRC.tcl flow/$(FLOW_TOP)_rev3/config.tcl" \
  FLOW_ROUTE_INPUTS=flow/port_reference.tcl
compact_layout = $(COMPACT_BUILD)/final/$(FLOW_TOP).def
compact_netlist = $(COMPACT_BUILD)/final/$(FLOW_TOP).v
compact_chains = $(COMPACT_BUILD)/place/scan_chains.txt

# Scripts that the compact stages source besides their own
ifeq ($(FLOW_BUILD),$(COMPACT_BUILD))
place_inputs += flow/$(FLOW_TOP)_compact/spares.tcl eco/spare_grid.tcl
cts_inputs += flow/$(FLOW_TOP)_rev3/clock.tcl flow/$(FLOW_TOP)_rev3/clock_balance.tcl flow/$(FLOW_TOP)_rev3/trunk.tcl
route_inputs += flow/$(FLOW_TOP)_rev3/trunk.tcl
endif

# The inner make, whose flow folder is the compact one, runs the stages
ifneq ($(FLOW_BUILD),$(COMPACT_BUILD))

# Copy revision 3's patched sources, the file list pointed at the copy
$(compact_files): $(rev3_files)
	rm -rf $(compact_sources)/rtl
	mkdir -p $(compact_sources)
	cp -r $(rev3_sources)/rtl $(compact_sources)/rtl
	sed -i 's#^$(rev3_sources)/#$(compact_sources)/#' $@

$(compact_bench): $(rev3_bench)
	rm -rf $(compact_sources)/tb
	mkdir -p $(compact_sources)
	cp -r $(rev3_sources)/tb $(compact_sources)/tb

# Compare the copies with revision 3's, byte for byte
# Only the file list's folder may differ, and a file missing on either side
# fails the comparison.
.PHONY: compact-sources compact-compare-sources
compact-sources: $(compact_files) $(compact_bench)
compact-compare-sources: $(compact_files) $(compact_bench)
	diff -r -x files.f $(rev3_sources)/rtl $(compact_sources)/rtl
	diff -r $(rev3_sources)/tb $(compact_sources)/tb
	diff <(sed 's#^$(rev3_sources)/##' $(rev3_files)) <(sed 's#^$(compact_sources)/##' $(compact_files))
	@echo "compact-compare-sources: $$(find $(compact_sources) -type f | wc -l) files equal to revision 3's"

# Stages of the compact design, each restarting when its inputs' content changed
.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact
compact-synth: $(kit_products) $(compact_files)
	$(compact_flow) synth
compact-floorplan: compact-synth $(compact_pin_order)
	$(compact_flow) floorplan
compact-place: compact-floorplan
	$(compact_flow) place
compact-cts: compact-place
	$(compact_flow) cts
compact-route: compact-cts
	$(compact_flow) route
$(compact_layout) $(compact_netlist) &: compact-route
	$(compact_flow) gds

# Build revision 3's patched RTL and bench, which the design file names, and
# the compact copy of the bench beside the copy of the RTL
compact: $(compact_layout) $(rev3_files) $(rev3_bench) $(compact_bench)

# Checks of the compact design
.PHONY: compact-check-floorplan compact-check-routed compact-check-route compact-check-banned
.PHONY: compact-spare-check compact-equivalence compact-scan-shift compact-picture compact-zones
compact-check-floorplan: compact-place
	$(compact_flow) check-floorplan
compact-check-routed: compact-route
	$(compact_flow) check-routed
compact-check-banned: compact
	python3 scripts/check_banned.py --netlist $(compact_netlist) --ban-list $(KIT_DIR)/ban_list.txt
compact-equivalence: compact
	$(compact_flow) equivalence-routed
compact-scan-shift: compact
	$(compact_flow) scan-shift-routed

# Floorplan checks on each other's outline, which must fail
# The compact settings must reject revision 3's placed layout in the
# released outline, and revision 3's settings the compact one. Exit 1 with
# a failed outline or utilization row is that rejection; a crash or a pass
# fails the target.
compact_cross_check = status=0; mkdir -p $(COMPACT_BUILD)/cross_check; \
  FLOW_BUILD_DIR=$(2) FLOW_CONFIG=$(3) CHECK_DEF=$(4) $(call lay_out,scripts/check_floorplan.tcl) \
    > $(COMPACT_BUILD)/cross_check/$(1).log 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL)|floorplan check' $(COMPACT_BUILD)/cross_check/$(1).log; \
  if [ $$status -eq 1 ] && grep -qE '^FAIL (utilization|die|macro zones)' $(COMPACT_BUILD)/cross_check/$(1).log; then \
    echo "$(1): rejected, as it must be"; else echo "$(1): not rejected (exit $$status)"; exit 1; fi
.PHONY: compact-check-floorplan-cross
compact-check-floorplan-cross: compact-place rev3-place
	@$(call compact_cross_check,released_outline,$(COMPACT_BUILD),$(COMPACT_CONFIG),$(REV3_BUILD)/place/$(FLOW_TOP).def)
	@$(call compact_cross_check,compact_outline,$(REV3_BUILD),$(REV3_CONFIG),$(COMPACT_BUILD)/place/$(FLOW_TOP).def)

# Zone table of the placed and the routed layout
compact_lef_dir = $(COMPACT_BUILD)/zones/lef
compact-zones: compact
	@mkdir -p $(compact_lef_dir)
	ln -sf $(realpath $(KIT_DIR)/flow/platforms/asap7/lef)/asap7sc7p5t_28_*_1x_220121a.lef \
	  $(realpath $(KIT_DIR)/flow/platforms/asap7/lef)/fakeram_256x*.lef $(compact_lef_dir)/
	python3 scripts/zone_table.py --def $(COMPACT_BUILD)/place/$(FLOW_TOP).def --lef-dir $(compact_lef_dir) \
	  --csv $(COMPACT_BUILD)/zones/place.csv
	python3 scripts/zone_table.py --def $(compact_layout) --lef-dir $(compact_lef_dir) \
	  --csv $(COMPACT_BUILD)/zones/final.csv

# Clock report with every macro clock pin, and the SLVT share, under the updated RC
compact_check_log = $(COMPACT_BUILD)/final/check_$(1).log
compact_check_verdict = > $(call compact_check_log,$(1)) 2>&1 || status=1; grep -E '^(PASS|FAIL)' $(call compact_check_log,$(1))
compact-check-route: compact
	@status=0; \
	for corner in SS TT FF; do \
	  FLOW_BUILD_DIR=$(COMPACT_BUILD) FLOW_CONFIG=$(COMPACT_CONFIG) CLOCK_CORNER=$$corner CLOCK_MACRO_PINS=1 \
	    $(call lay_out,scripts/clock_report.tcl) $(call compact_check_verdict,clock_$$corner); \
	done; \
	FLOW_BUILD_DIR=$(COMPACT_BUILD) FLOW_CONFIG=$(COMPACT_CONFIG) $(call lay_out,scripts/slvt_share.tcl) \
	  $(call compact_check_verdict,slvt_share); \
	echo "compact-check-route: exit $$status"; exit $$status

# The clusters placed with the design, each kind within the reach of every cell
compact-spare-check: compact
	@mkdir -p $(COMPACT_BUILD)/check
	$(call run_stage,spare_check,python3 scripts/check_spares.py --layout $(compact_layout) --chains $(compact_chains) \
	  --ban-list $(KIT_DIR)/ban_list.txt --platform $(KIT_DIR)/flow/platforms/asap7 \
	  --cluster-spread 4.0 --macro-halo 1.0 --scan-enable-port scan_en,$(COMPACT_BUILD)/check)

# Picture of the routed layout with the memory gates and spare clusters marked
compact_picture = $(COMPACT_BUILD)/final_picture/$(FLOW_TOP).png
$(compact_picture): $(compact_layout) flow/pictures_compact.tcl flow/setup.tcl $(COMPACT_CONFIG)
	@mkdir -p $(COMPACT_BUILD)/final_picture
	$(call run_stage,final_picture,FLOW_BUILD_DIR=$(COMPACT_BUILD) FLOW_CONFIG=$(COMPACT_CONFIG) FLOW_PICTURE_STAGE=final \
	  FLOW_PICTURE_DIR=final_picture $(call open_layout,flow/pictures_compact.tcl),$(COMPACT_BUILD)/final_picture,$@)

compact-picture: $(compact_picture)

# Shrink the picture by the factor that took revision 3's to 1000 px
# Both pictures are drawn at 10 px an um, so the two outlines keep one scale.
doc/layout_compact.png: $(compact_picture) $(rev3_picture)
	width=$$(identify -format %w $(compact_picture)); rev3_width=$$(identify -format %w $(rev3_picture)); \
	  convert $< -resize $$(( (width * 1000 + rev3_width / 2) / rev3_width ))x $@

endif
