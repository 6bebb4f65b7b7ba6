# Spare base, taken by ECO on the released ECO route

# Folders: the released ECO that the spare base starts from, its chains, and its own
SPARE_FROM ?= $(ECO_BUILD)
SPARE_START ?= $(SPARE_FROM)/route/$(FLOW_TOP).odb
SPARE_CHAINS_FROM ?= $(ECO_FROM)/place/scan_chains.txt
SPARE_BUILD ?= build/$(FLOW_TOP)_spare
SPARE_SCRIPT ?= eco/spare.tcl

spare_route = $(SPARE_BUILD)/route/$(FLOW_TOP).odb
spare_chains = $(SPARE_BUILD)/route/scan_chains.txt
spare_layout = $(SPARE_BUILD)/final/$(FLOW_TOP).def
spare_netlist = $(SPARE_BUILD)/final/$(FLOW_TOP).v
spare_gds = $(SPARE_BUILD)/final/$(FLOW_TOP).gds
spare_environment = FLOW_BUILD_DIR=$(SPARE_BUILD) FLOW_CONFIG=$(ECO_CONFIG) SPARE_KIT_DIR=$(KIT_DIR) SPARE_START=$(SPARE_START) \
  SPARE_CHAINS=$(SPARE_CHAINS_FROM)

# Inputs of each stage, the upstream product first
spare_route_inputs = $(SPARE_START) $(SPARE_CHAINS_FROM) $(kit_products) $(SPARE_SCRIPT) eco/spare_grid.tcl tools/clock_tree.tcl \
  $(eco_common) flow/setup_corners.tcl
spare_final_inputs = $(spare_route) $(eco_common) flow/$(FLOW_TOP)/finish.tcl flow/merge_gds.py

# Products of each stage, removed when the stage fails
spare_route_products = $(spare_route) $(spare_chains) $(SPARE_BUILD)/route/$(FLOW_TOP).def \
  $(SPARE_BUILD)/route/$(FLOW_TOP).v $(SPARE_BUILD)/route/summary.txt
spare_final_products = $(spare_layout) $(spare_netlist) $(SPARE_BUILD)/final/views.txt $(spare_gds)

# Rewrite a stage's stamp only when the content of its inputs or the tools changed
define spare_stamp
$(SPARE_BUILD)/$(1)/inputs.sha256: $(firstword $(spare_$(1)_inputs)) flow_always
	@mkdir -p $(SPARE_BUILD)/$(1)
	@new=$$@.$$$$$$$$.new; { sha256sum $$(spare_$(1)_inputs); $(tool_versions); } > $$$$new 2>&1; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "spare $(1): inputs changed"; fi
endef
$(foreach stage,route final,$(eval $(call spare_stamp,$(stage))))

# Place the clusters, stitch their flops and route on the released ECO database
$(spare_route) $(spare_chains) &: $(SPARE_BUILD)/route/inputs.sha256
	$(call run_stage,spare,$(spare_environment) $(call lay_out,$(SPARE_SCRIPT)),$(SPARE_BUILD)/route,$(spare_route_products))

# Write the layout, the netlist and the GDS as the frozen flow does
$(spare_layout) $(spare_netlist) $(spare_gds) &: $(SPARE_BUILD)/final/inputs.sha256
	$(call run_stage,final,FLOW_BUILD_DIR=$(SPARE_BUILD) $(call lay_out,flow/$(FLOW_TOP)/finish.tcl) && \
	  klayout -zz -rd def_file=$(spare_layout) -rd views=$(SPARE_BUILD)/final/views.txt \
	    -rd top_name=$(FLOW_TOP) -rd out_file=$(spare_gds) -r flow/merge_gds.py,$(SPARE_BUILD)/final,$(spare_final_products))

.PHONY: spare spare-check-routed spare-check-banned spare-compare-macros spare-check-route \
  spare-equivalence spare-scan-shift spare-check

# Build what the spare base's sign-off reads besides its own layout: the
# frozen synthesis, the released ECO's final layout and the kit's rules
spare: $(spare_gds) $(ECO_FROM)/synth/$(FLOW_TOP).v $(SPARE_FROM)/final/$(FLOW_TOP).def $(kit_products)

# Router markers and slack of the spare base against signoff/pending
spare-check-routed: $(spare_route)
	python3 scripts/check_routed.py --summary $(SPARE_BUILD)/route/summary.txt --pending signoff/pending

# No banned cell in the spare netlist
spare-check-banned: $(spare_netlist) $(kit_products)
	python3 scripts/check_banned.py --netlist $(spare_netlist) --ban-list $(KIT_DIR)/ban_list.txt

# Every macro where the released ECO has it
spare-compare-macros: $(spare_layout) $(SPARE_FROM)/final/$(FLOW_TOP).def
	python3 scripts/compare_macros.py --frozen $(SPARE_FROM)/final/$(FLOW_TOP).def --layout $(spare_layout)

# Clock and flavour checks under the updated RC, with logs in final/
# The clock report reads the platform folder, so it runs on the kit copy.
spare_check_log = $(SPARE_BUILD)/final/check_$(1).log
spare_check_verdict = > $(call spare_check_log,$(1)) 2>&1 || status=1; grep -E '^(PASS|FAIL)' $(call spare_check_log,$(1))

spare-check-route: $(spare_layout) $(kit_products)
	@status=0; \
	for corner in SS TT FF; do \
	  FLOW_HOME=$$(realpath $(KIT_DIR)/flow) FLOW_BUILD_DIR=$(SPARE_BUILD) FLOW_CONFIG=$(ECO_CONFIG) CLOCK_CORNER=$$corner \
	    $(call lay_out,scripts/clock_report.tcl) $(call spare_check_verdict,clock_$$corner); \
	done; \
	FLOW_BUILD_DIR=$(SPARE_BUILD) $(call lay_out,scripts/slvt_share.tcl) $(call spare_check_verdict,slvt_share); \
	echo "spare-check-route: exit $$status"; exit $$status

# Equivalence of the spare netlist with the patched RTL, against its synthesis
spare-equivalence: $(spare_netlist) $(port_synth)
	$(port_flow) equivalence EQUIVALENCE_NETLIST=$(spare_netlist) \
	  EQUIVALENCE_DIR=$(SPARE_BUILD)/equivalence

# Scan shift of the spare netlist through its own chains
spare-scan-shift: $(spare_netlist) $(spare_chains)
	@mkdir -p $(SPARE_BUILD)/scan_shift
	$(call run_stage,scan_shift,python3 scripts/scan_shift.py --netlist $(spare_netlist) --chains $(spare_chains) \
	  --work $(SPARE_BUILD)/scan_shift,$(SPARE_BUILD)/scan_shift)

# The clusters against the plan: count, content, ties, leaves, chains and reach
SPARE_CHECK_LAYOUT ?= $(spare_layout)
SPARE_CHECK_FLAGS ?=
spare-check: $(SPARE_CHECK_LAYOUT) $(spare_chains) $(kit_products)
	@mkdir -p $(SPARE_BUILD)/check
	$(call run_stage,spare_check,python3 scripts/check_spares.py --layout $(SPARE_CHECK_LAYOUT) --chains $(spare_chains) \
	  --ban-list $(KIT_DIR)/ban_list.txt --pending signoff/pending $(SPARE_CHECK_FLAGS),$(SPARE_BUILD)/check)

# Picture of the spare base with its clusters and clock buffers marked
spare_picture = $(SPARE_BUILD)/final_picture/$(FLOW_TOP).png

$(spare_picture): $(spare_layout) flow/pictures_spare.tcl
	@mkdir -p $(SPARE_BUILD)/final_picture
	$(call run_stage,final_picture,FLOW_BUILD_DIR=$(SPARE_BUILD) FLOW_PICTURE_STAGE=final FLOW_PICTURE_DIR=final_picture \
	  $(call open_layout,flow/pictures_spare.tcl),$(SPARE_BUILD)/final_picture,$@)

.PHONY: spare-picture
spare-picture: $(spare_picture)

# Trial of spare-flop clock buffers, in a folder of its own
# make spare-buffers runs eco/spare_buffers.tcl and the checks that judge
# it: the spare check, each corner's clock leaves against the released ECO
# (a leaf below a tapped parent may move by 2 ps, the spare flops must
# arrive inside the released spread, with sign-off's clock slew limit at
# TT) and the tapped parents' routes.
SPARE_BUFFERS_BUILD ?= build/$(FLOW_TOP)_spare_buffers
SPARE_CLOCK_SLEW_TT ?= 60
spare_trial = SPARE_SCRIPT=eco/spare_buffers.tcl SPARE_BUILD=$(SPARE_BUFFERS_BUILD)

.PHONY: spare-buffers spare-check-leaves spare-check-parents
spare-buffers:
	@status=0; \
	for target in spare spare-check spare-check-leaves spare-check-parents; do \
	  $(MAKE) -s $$target $(spare_trial) || status=1; \
	done; \
	echo "spare-buffers: exit $$status"; exit $$status

spare-check-leaves: $(spare_layout) $(kit_products)
	@status=0; \
	for corner in SS TT FF; do \
	  for layout in spare released; do \
	    if [ $$layout = spare ]; then odb=$(spare_route); else odb=$(SPARE_START); fi; \
	    FLOW_HOME=$$(realpath $(KIT_DIR)/flow) FLOW_BUILD_DIR=$(SPARE_BUILD) CLOCK_CORNER=$$corner CLOCK_LAYOUT=$$odb \
	      CLOCK_LEAF_TABLE=$(SPARE_BUILD)/final/clock_leaves_$${layout}_$$corner.tsv \
	      $(call lay_out,scripts/clock_report.tcl) > $(call spare_check_log,clock_$${layout}_$$corner) 2>&1 || status=1; \
	  done; \
	  python3 scripts/compare_clock_leaves.py --corner $$corner --buffers $(SPARE_BUILD)/route/clock_buffers.tsv \
	    --before $(SPARE_BUILD)/final/clock_leaves_released_$$corner.tsv --after $(SPARE_BUILD)/final/clock_leaves_spare_$$corner.tsv \
	    $$(if [ $$corner = TT ]; then echo --slew $(SPARE_CLOCK_SLEW_TT); fi) $(call spare_check_verdict,clock_leaves_$$corner); \
	done; \
	echo "spare-check-leaves: exit $$status"; exit $$status

spare-check-parents: $(spare_layout) $(SPARE_FROM)/final/$(FLOW_TOP).def
	python3 scripts/compare_net_routes.py --before $(SPARE_FROM)/final/$(FLOW_TOP).def --after $(spare_layout) \
	  --buffers $(SPARE_BUILD)/route/clock_buffers.tsv
