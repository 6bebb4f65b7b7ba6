# cce_slice hand-off views

# Design to hand off: eco (the late kit update), frozen, 1188 (the 1,188 MHz grade),
# spare (the spare base), rev2 (revision 2), rev3 (revision 3), compact
# (revision 3 in the compact outline) or mem256 (the wide index memories)
HANDOFF_DESIGN ?= eco
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 1
handoff_platform = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# Inputs of each design
ifeq ($(HANDOFF_DESIGN),frozen)
HANDOFF_BUILD ?= $(FLOW_BUILD)
HANDOFF_RCX_RULES ?= $(handoff_platform)/rcx_patterns.rules
else ifeq ($(HANDOFF_DESIGN),eco)
HANDOFF_BUILD ?= build/$(FLOW_TOP)_eco
HANDOFF_FUNC_SDC ?= constraints/$(FLOW_TOP)_port.func.sdc
HANDOFF_RCX_RULES ?= build/kit/rcx_patterns.rules
else ifeq ($(HANDOFF_DESIGN),1188)
HANDOFF_BUILD ?= build/$(FLOW_TOP)_1188
HANDOFF_RCX_RULES ?= build/kit/rcx_patterns.rules
HANDOFF_CHAINS ?= $(HANDOFF_BUILD)/place/scan_chains.txt
HANDOFF_FUNC_SDC ?= constraints/$(FLOW_TOP)_1188.func.sdc
HANDOFF_CORE_PERIOD ?= 841.75
else ifeq ($(HANDOFF_DESIGN),spare)
HANDOFF_BUILD ?= build/$(FLOW_TOP)_spare
HANDOFF_FUNC_SDC ?= constraints/$(FLOW_TOP)_port.func.sdc
HANDOFF_RCX_RULES ?= build/kit/rcx_patterns.rules
HANDOFF_CHAINS ?= $(HANDOFF_BUILD)/route/scan_chains.txt
else ifeq ($(HANDOFF_DESIGN),rev2)
HANDOFF_BUILD ?= build/$(FLOW_TOP)_rev2
HANDOFF_FUNC_SDC ?= constraints/$(FLOW_TOP)_port.func.sdc
HANDOFF_RCX_RULES ?= build/kit/rcx_patterns.rules
HANDOFF_CHAINS ?= build/$(FLOW_TOP)_spare/route/scan_chains.txt
else ifeq ($(HANDOFF_DESIGN),rev3)
HANDOFF_BUILD ?= build/$(FLOW_TOP)_rev3
HANDOFF_RCX_RULES ?= build/kit/rcx_patterns.rules
HANDOFF_CHAINS ?= $(HANDOFF_BUILD)/place/scan_chains.txt
HANDOFF_FUNC_SDC ?= constraints/$(FLOW_TOP)_port.func.sdc
else ifeq ($(HANDOFF_DESIGN),compact)
HANDOFF_BUILD ?= build/$(FLOW_TOP)_compact
HANDOFF_RCX_RULES ?= build/kit/rcx_patterns.rules
HANDOFF_CHAINS ?= $(HANDOFF_BUILD)/place/scan_chains.txt
HANDOFF_FUNC_SDC ?= constraints/$(FLOW_TOP)_port.func.sdc
else ifeq ($(HANDOFF_DESIGN),mem256)
HANDOFF_BUILD ?= build/$(FLOW_TOP)_mem256
HANDOFF_RCX_RULES ?= build/kit/rcx_patterns.rules
HANDOFF_CHAINS ?= $(HANDOFF_BUILD)/place/scan_chains.txt
HANDOFF_CONFIG ?= flow/$(FLOW_TOP)_mem256/config.tcl
HANDOFF_DATABASE ?= $(HANDOFF_BUILD)/eco/$(FLOW_TOP).odb
HANDOFF_FUNC_SDC ?= constraints/$(FLOW_TOP)_mem256.func.sdc
HANDOFF_SHIFT_SDC ?= constraints/$(FLOW_TOP)_mem256.shift.sdc
else
$(error HANDOFF_DESIGN is eco, frozen, 1188, spare, rev2, rev3, compact or mem256, not $(HANDOFF_DESIGN))
endif
HANDOFF_DATABASE ?= $(HANDOFF_BUILD)/route/$(FLOW_TOP).odb
HANDOFF_GDS ?= $(HANDOFF_BUILD)/final/$(FLOW_TOP).gds
HANDOFF_NETLIST ?= $(HANDOFF_BUILD)/final/$(FLOW_TOP).v
# The ECO keeps the frozen chains, so both released designs check against
# placement's list. The grade is placed again and has chains of its own.
HANDOFF_CHAINS ?= $(FLOW_BUILD)/place/scan_chains.txt
HANDOFF_FUNC_SDC ?= constraints/$(FLOW_TOP).func.sdc
HANDOFF_SHIFT_SDC ?= constraints/$(FLOW_TOP).shift.sdc
HANDOFF_CORE_PERIOD ?= 937.6
HANDOFF_DIR ?= build/handoff/$(HANDOFF_DESIGN)
# The sessions read the views that these settings name
HANDOFF_CONFIG ?= $(FLOW_CONFIG)

handoff_corners = SS TT FF
handoff_modes = func shift
handoff_environment = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_CHAINS=$(HANDOFF_CHAINS) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_FUNC_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_SHIFT_SDC=$(HANDOFF_SHIFT_SDC) HANDOFF_CORE_PERIOD=$(HANDOFF_CORE_PERIOD) \
  FLOW_CONFIG=$(HANDOFF_CONFIG)
handoff_setup = flow/handoff_setup.tcl $(HANDOFF_CONFIG) tools/tools.mk

# Views
handoff_copies = $(addprefix $(HANDOFF_DIR)/$(FLOW_TOP),.gds .v .odb)
handoff_abstract = $(HANDOFF_DIR)/$(FLOW_TOP).lef
handoff_models = $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(FLOW_TOP)_$(corner).lib)
handoff_parasitics = $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(FLOW_TOP)_$(corner).spef)
handoff_constraints = $(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/$(FLOW_TOP).$(mode).sdc)
handoff_chains = $(HANDOFF_DIR)/$(FLOW_TOP).scan_chains.txt
handoff_views = $(handoff_copies) $(handoff_abstract) $(handoff_models) $(handoff_parasitics) \
  $(handoff_constraints) $(handoff_chains)

# Checks, one stamp each
handoff_checks = $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/checks/views_$(corner).passed \
  $(HANDOFF_DIR)/checks/parasitics_$(corner).passed) \
  $(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/checks/constraints_$(mode).passed)

# Run a session with its log, print its progress and end with its status
# $(call handoff_session,NAME,ENVIRONMENT,SCRIPT)
handoff_log = $(HANDOFF_DIR)/logs/$(1).log
handoff_session = @mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/checks; \
  echo "handoff $(1): running, log in $(call handoff_log,$(1))"; \
  $(handoff_environment) $(2) $(call lay_out,$(3)) > $(call handoff_log,$(1)) 2>&1; status=$$?; \
  grep -E '^\[[0-9]+ s\]|^(PASS|FAIL|Error)|arrivals compared|blocked' $(call handoff_log,$(1)) | sed 's/^/  /'; \
  echo "handoff $(1): exit $$status"; test $$status -eq 0

# Record which inputs the views come from
# Every view depends on this record, which is rewritten only when an input's
# path, size or date changes, so views of another design or run are never
# taken as up to date. No rule names an input itself as a prerequisite,
# because the inputs are products of the flow and the ECO, and make would
# otherwise rebuild their stages from here.
handoff_inputs = $(HANDOFF_DIR)/work/inputs.txt
handoff_sources = $(HANDOFF_DATABASE) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_RCX_RULES) $(HANDOFF_CHAINS)
$(handoff_inputs): handoff_always
	@mkdir -p $(HANDOFF_DIR)/work
	@{ echo "design $(HANDOFF_DESIGN)"; ls -lL --time-style=full-iso $(handoff_sources); } > $@.new 2>&1 || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: inputs changed"; fi

.PHONY: handoff handoff-views handoff-clean handoff_always
# Build the design first: the flow's, the ECO's and the grade's stages rerun
# only when their inputs changed.
handoff_design_target_frozen = gds
handoff_design_target_eco = eco
handoff_design_target_1188 = grade GRADE=1188
handoff_design_target_spare = spare
handoff_design_target_rev2 = rev2
handoff_design_target_mem256 = mem256
handoff_design_target = $(handoff_design_target_$(HANDOFF_DESIGN))
handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(handoff_design_target) || exit 1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_JOBS) handoff-views || exit 1; \
	echo "handoff: $(HANDOFF_DESIGN) views in $(HANDOFF_DIR), checked, in $$(( $$(date +%s) - start )) s"; \
	ls -l $(handoff_views)

handoff-views: $(handoff_views) $(handoff_checks)

# Keep the records that the checks compare against
.SECONDARY: $(HANDOFF_DIR)/work/ports.txt $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/work/arrivals_$(corner).txt) \
  $(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/work/$(mode).source.txt)

handoff-clean:
	rm -rf $(HANDOFF_DIR)

handoff_always:

# Copy the layout, the netlist and the database
handoff_copy_source = $(if $(filter %.gds,$(1)),$(HANDOFF_GDS),$(if $(filter %.v,$(1)),$(HANDOFF_NETLIST),$(HANDOFF_DATABASE)))
$(handoff_copies): $(handoff_inputs)
	@test -s $(call handoff_copy_source,$@) || { echo "handoff: $(call handoff_copy_source,$@) is missing or empty"; exit 1; }
	cp $(call handoff_copy_source,$@) $@

# Abstract, and the port list that its check reads
$(handoff_abstract) $(HANDOFF_DIR)/work/ports.txt &: $(handoff_inputs) flow/handoff_abstract.tcl $(handoff_setup)
	$(call handoff_session,abstract,,flow/handoff_abstract.tcl)

# Parasitics and timing model of each corner, in a session of its own
$(HANDOFF_DIR)/$(FLOW_TOP)_%.lib $(HANDOFF_DIR)/$(FLOW_TOP)_%.spef $(HANDOFF_DIR)/work/arrivals_%.txt: \
  $(handoff_inputs) $(HANDOFF_FUNC_SDC) flow/handoff_corner.tcl $(handoff_setup)
	$(call handoff_session,corner_$*,HANDOFF_CORNER=$*,flow/handoff_corner.tcl)

# Constraints of each mode, from the routed layout at every corner
$(HANDOFF_DIR)/$(FLOW_TOP).%.sdc $(HANDOFF_DIR)/work/%.source.txt: $(handoff_parasitics) \
  flow/handoff_mode.tcl $(handoff_setup)
	$(call handoff_session,mode_$*,HANDOFF_MODE=$*,flow/handoff_mode.tcl)
$(HANDOFF_DIR)/$(FLOW_TOP).func.sdc: $(HANDOFF_FUNC_SDC)
$(HANDOFF_DIR)/$(FLOW_TOP).shift.sdc: $(HANDOFF_SHIFT_SDC)

# Scan chains, traced in the layout
$(handoff_chains): $(handoff_inputs) flow/handoff_chains.tcl $(handoff_setup)
	$(call handoff_session,chains,,flow/handoff_chains.tcl)

# Read the abstract and each timing model back on their own
$(HANDOFF_DIR)/checks/views_%.passed: $(handoff_abstract) $(HANDOFF_DIR)/$(FLOW_TOP)_%.lib \
  $(HANDOFF_DIR)/work/ports.txt $(HANDOFF_DIR)/work/arrivals_%.txt flow/handoff_check_views.tcl
	@rm -f $@
	$(call handoff_session,check_views_$*,HANDOFF_CORNER=$*,flow/handoff_check_views.tcl) && touch $@

# Read each corner's parasitics back on the hand-off netlist
$(HANDOFF_DIR)/checks/parasitics_%.passed: $(HANDOFF_DIR)/$(FLOW_TOP).v $(HANDOFF_DIR)/$(FLOW_TOP)_%.spef \
  flow/handoff_check_spef.tcl $(handoff_setup)
	@rm -f $@
	$(call handoff_session,check_parasitics_$*,HANDOFF_CORNER=$*,flow/handoff_check_spef.tcl) && touch $@

# Read each mode's constraints back and compare the port slacks
$(HANDOFF_DIR)/checks/constraints_%.passed: $(HANDOFF_DIR)/$(FLOW_TOP).%.sdc $(HANDOFF_DIR)/work/%.source.txt \
  $(handoff_parasitics) flow/handoff_mode.tcl $(handoff_setup)
	@rm -f $@
	$(call handoff_session,check_constraints_$*,HANDOFF_MODE=$* HANDOFF_CHECK=1,flow/handoff_mode.tcl) && touch $@
