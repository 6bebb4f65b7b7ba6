# cce_slice flow through placement

include tools/tools.mk

FLOW_TOP ?= cce_slice
FLOW_BUILD ?= build/$(FLOW_TOP)
FLOW_FILES ?= rtl/files.f
FLOW_CONFIG ?= flow/$(FLOW_TOP)/config.tcl
FLOW_SCRIPTS ?= flow/$(FLOW_TOP)
FLOW_SDC ?= constraints/$(FLOW_TOP).func.sdc
FLOW_FLOORPLAN_INPUTS ?=
FLOW_ROUTE_INPUTS ?=
export FLOW_BUILD_DIR := $(FLOW_BUILD)
export FLOW_CONFIG

# Remove the target of a rule whose recipe fails, so that a source copy or
# table cut short by an error is remade by the next make
.DELETE_ON_ERROR:

flow_sdc = $(FLOW_SDC)
flow_common = $(FLOW_CONFIG) flow/setup.tcl $(flow_sdc) tools/tools.mk
flow_sources = $(shell sed -e 's://.*::' -e '/^[[:space:]]*$$/d' $(FLOW_FILES) 2>/dev/null)

# Products of each stage
synth_product = $(FLOW_BUILD)/synth/$(FLOW_TOP).v
floorplan_product = $(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb
place_product = $(FLOW_BUILD)/place/$(FLOW_TOP).odb
place_layout = $(FLOW_BUILD)/place/$(FLOW_TOP).def
place_netlist = $(FLOW_BUILD)/place/$(FLOW_TOP).v
picture_product = $(FLOW_BUILD)/picture/$(FLOW_TOP).png
check_product = $(FLOW_BUILD)/check/passed

# Inputs of each stage, the upstream product first
synth_inputs = $(FLOW_FILES) $(flow_sources) $(FLOW_CONFIG) $(flow_sdc) tools/synth.tcl tools/tools.mk
floorplan_inputs = $(synth_product) $(flow_common) $(FLOW_SCRIPTS)/floorplan.tcl flow/$(FLOW_TOP)/pdn.tcl \
  flow/scan_swap.tcl flow/power_sources.tcl $(FLOW_FLOORPLAN_INPUTS)
place_inputs = $(floorplan_product) $(flow_common) $(FLOW_SCRIPTS)/place.tcl flow/unit_slack.tcl \
  flow/scan_stitch.tcl
picture_inputs = $(place_layout) $(flow_common) flow/pictures.tcl
check_inputs = $(place_layout) $(flow_common) scripts/check_floorplan.tcl

# Rewrite a stage's stamp only when the content of its inputs or the tools changed
# A stage's product depends on its stamp alone, so a new date on an unchanged
# file starts nothing, and a changed file restarts the flow from its stage.
define stage_stamp
$(FLOW_BUILD)/$(1)/inputs.sha256: $(firstword $($(1)_inputs)) flow_always
	@mkdir -p $(FLOW_BUILD)/$(1)
	@new=$$@.$$$$$$$$.new; { sha256sum $$($(1)_inputs); $(tool_versions); } > $$$$new 2>&1; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef
$(foreach stage,synth floorplan place picture check,$(eval $(call stage_stamp,$(stage))))

# Run a stage with its log, print its progress and end with its status
# $(call run_stage,STAGE,COMMAND[,FOLDER[,PRODUCTS]]), in $(FLOW_BUILD)/STAGE unless a folder is given
# The stage scripts write their products in place and may stop after the
# database is written, so the products are removed before the stage runs and
# again when it fails. A stage that exits 0 without writing all of them fails.
stage_folder = $(if $(2),$(2),$(FLOW_BUILD)/$(1))
run_stage = @echo "$(1): running, log in $(call stage_folder,$(1),$(3))/$(1).log"; \
  rm -f $(call stage_folder,$(1),$(3))/status $(4); \
  { $(2); echo $$? > $(call stage_folder,$(1),$(3))/status; } 2>&1 | tee $(call stage_folder,$(1),$(3))/$(1).log | \
  grep --line-buffered -E '^\[[0-9]+ s\]|^(PASS|FAIL|PENDING|ERROR|Error)|floorplan check|$(tool_progress)'; \
  status=$$(cat $(call stage_folder,$(1),$(3))/status 2>/dev/null || echo 1); \
  $(if $(strip $(4)),$(call check_products,$(1),$(4))) \
  echo "$(1): exit $$status"; exit $$status

# $(call check_products,STAGE,PRODUCTS), inside run_stage
check_products = if [ "$$status" = 0 ]; then \
    for product in $(2); do \
      [ -s $$product ] || { echo "$(1): $$product was not written"; status=1; }; \
    done; \
  fi; \
  if [ "$$status" != 0 ]; then rm -f $(2); echo "$(1): products removed, the next make reruns the stage"; fi;

# Database, layout and netlist of a stage
stage_views = $(foreach view,odb def v,$(FLOW_BUILD)/$(1)/$(FLOW_TOP).$(view))

$(synth_product): $(FLOW_BUILD)/synth/inputs.sha256
	$(call run_stage,synth,$(call synthesize,$(FLOW_BUILD)/synth,$(FLOW_FILES),$(FLOW_CONFIG)),,$@)

$(floorplan_product): $(FLOW_BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan,$(call lay_out,$(FLOW_SCRIPTS)/floorplan.tcl),,$(call stage_views,floorplan))

$(place_product) $(place_layout) $(place_netlist) &: $(FLOW_BUILD)/place/inputs.sha256
	$(call run_stage,place,$(call lay_out,$(FLOW_SCRIPTS)/place.tcl),,$(call stage_views,place) \
	  $(FLOW_BUILD)/place/scan_chains.txt)

$(picture_product): $(FLOW_BUILD)/picture/inputs.sha256
	$(call run_stage,picture,FLOW_PICTURE_STAGE=place FLOW_PICTURE_DIR=picture $(call open_layout,flow/pictures.tcl),,$@)

$(check_product): $(FLOW_BUILD)/check/inputs.sha256
	@rm -f $@
	$(call run_stage,check,CHECK_DEF=$(place_layout) $(call lay_out,scripts/check_floorplan.tcl))
	@touch $@

# Equivalence of the placed netlist with the RTL
# The scan flops are held in function mode and scan_out is left out, since the
# chains exist in the netlist alone. axil_clk comes from a clock gate on core_clk, so core_clk
# is the only clock input. The synthesis stages go in by their real path, since
# the checker drops hints reached through a link and did not finish without them.
EQUIVALENCE_NETLIST ?= $(place_netlist)
EQUIVALENCE_DIR ?= $(FLOW_BUILD)/equivalence
EQUIVALENCE_BUDGET_S ?= 600
equivalence_clocks = core_clk
equivalence_constants = scan_en 0 scan_mode 0
equivalence_removed = scan_out

equivalence: $(EQUIVALENCE_NETLIST) $(synth_product)
	@mkdir -p $(EQUIVALENCE_DIR)
	$(call run_stage,equivalence,work=$$(realpath $(EQUIVALENCE_DIR)) && \
	  $(call write_equivalence_job,$$work,$(EQUIVALENCE_NETLIST),$$(realpath $(FLOW_BUILD)/synth/stages),$(EQUIVALENCE_BUDGET_S),$(equivalence_clocks),$(equivalence_constants),$(equivalence_removed)) && \
	  $(call write_reference,$$work,$(FLOW_TOP),$(flow_sources),$(equivalence_removed)) && \
	  $(call check_equivalence,$$work,$(EQUIVALENCE_BUDGET_S)),$(EQUIVALENCE_DIR))

.PHONY: synth floorplan place picture check-floorplan equivalence flow_always
synth: $(synth_product)
floorplan: $(floorplan_product)
place: $(place_product)
picture: $(picture_product)
check-floorplan: $(check_product)
flow_always:

# Clock tree, routing and the final views
cts_product = $(FLOW_BUILD)/cts/$(FLOW_TOP).odb
route_product = $(FLOW_BUILD)/route/$(FLOW_TOP).odb
final_layout = $(FLOW_BUILD)/final/$(FLOW_TOP).def
gds_product = $(FLOW_BUILD)/final/$(FLOW_TOP).gds
cts_inputs = $(place_product) $(flow_common) flow/setup_corners.tcl $(FLOW_SCRIPTS)/clock.tcl flow/clock_balance.tcl tools/clock_tree.tcl
route_inputs = $(cts_product) $(flow_common) flow/setup_corners.tcl $(FLOW_SCRIPTS)/route.tcl tools/clock_tree.tcl $(FLOW_ROUTE_INPUTS)
final_inputs = $(route_product) $(flow_common) flow/$(FLOW_TOP)/finish.tcl flow/merge_gds.py
final_products = $(final_layout) $(FLOW_BUILD)/final/$(FLOW_TOP).v $(FLOW_BUILD)/final/views.txt $(gds_product)
$(foreach stage,cts route final,$(eval $(call stage_stamp,$(stage))))

$(cts_product): $(FLOW_BUILD)/cts/inputs.sha256
	$(call run_stage,cts,$(call lay_out,$(FLOW_SCRIPTS)/clock.tcl),,$(call stage_views,cts))

# The route stage saves the global route in grt/ before it routes in detail
$(route_product): $(FLOW_BUILD)/route/inputs.sha256
	@mkdir -p $(FLOW_BUILD)/grt
	$(call run_stage,route,$(call lay_out,$(FLOW_SCRIPTS)/route.tcl),,$(call stage_views,route) \
	  $(FLOW_BUILD)/route/summary.txt)

$(final_layout) $(gds_product) &: $(FLOW_BUILD)/final/inputs.sha256
	$(call run_stage,final,$(call lay_out,flow/$(FLOW_TOP)/finish.tcl) && \
	  klayout -zz -rd def_file=$(final_layout) -rd views=$(FLOW_BUILD)/final/views.txt \
	    -rd top_name=$(FLOW_TOP) -rd out_file=$(gds_product) -r flow/merge_gds.py,,$(final_products))

.PHONY: cts route gds
cts: $(cts_product)
route: $(route_product)
gds: $(gds_product)

# Picture of the routed layout
final_picture_product = $(FLOW_BUILD)/final_picture/$(FLOW_TOP).png
final_picture_inputs = $(final_layout) $(flow_common) flow/pictures.tcl
$(eval $(call stage_stamp,final_picture))

$(final_picture_product): $(FLOW_BUILD)/final_picture/inputs.sha256
	$(call run_stage,final_picture,FLOW_PICTURE_STAGE=final FLOW_PICTURE_DIR=final_picture $(call open_layout,flow/pictures.tcl),,$@)

# Router markers and slack of the routed layout against signoff/pending
check-routed: $(route_product)
	python3 scripts/check_routed.py --summary $(FLOW_BUILD)/route/summary.txt --pending signoff/pending

# Equivalence and scan shift of the routed netlist
final_netlist = $(FLOW_BUILD)/final/$(FLOW_TOP).v
equivalence-routed: $(final_layout)
	$(MAKE) -s equivalence EQUIVALENCE_NETLIST=$(final_netlist) EQUIVALENCE_DIR=$(FLOW_BUILD)/equivalence_routed

scan-shift-routed: $(final_layout)
	$(MAKE) -s scan-shift SCAN_SHIFT_NETLIST=$(final_netlist) SCAN_SHIFT_DIR=$(FLOW_BUILD)/scan_shift_routed

.PHONY: final-picture check-routed equivalence-routed scan-shift-routed
final-picture: $(final_picture_product)

# Scan shift of the netlist against the chain list that placement writes
SCAN_SHIFT_NETLIST ?= $(place_netlist)
scan_chains = $(FLOW_BUILD)/place/scan_chains.txt

SCAN_SHIFT_DIR ?= $(FLOW_BUILD)/scan_shift

scan-shift: $(SCAN_SHIFT_NETLIST)
	@mkdir -p $(SCAN_SHIFT_DIR)
	$(call run_stage,scan_shift,python3 scripts/scan_shift.py --netlist $(SCAN_SHIFT_NETLIST) --chains $(scan_chains) \
	  --work $(SCAN_SHIFT_DIR),$(SCAN_SHIFT_DIR))

.PHONY: scan-shift

# Clock, flavour and utilization checks of the routed layout, with logs in final/
check_route_log = $(FLOW_BUILD)/final/check_$(1).log
check_route_verdict = > $(call check_route_log,$(1)) 2>&1 || status=1; grep -E '^(PASS|FAIL)' $(call check_route_log,$(1))

check-route: $(final_layout)
	@status=0; \
	for corner in SS TT FF; do \
	  CLOCK_CORNER=$$corner $(call lay_out,scripts/clock_report.tcl) $(call check_route_verdict,clock_$$corner); \
	done; \
	$(call lay_out,scripts/slvt_share.tcl) $(call check_route_verdict,slvt_share); \
	$(call lay_out,scripts/utilization.tcl) $(call check_route_verdict,utilization); \
	echo "check-route: exit $$status"; exit $$status

.PHONY: check-route
