# Wide index memories: layout of the derivative

# The derivative lays out its patched RTL in the compact design's outline,
# pins and grid, with the bar pair on one stack of 256x256 macros.
# MEM256_BUILD may name a scratch folder for a trial.
MEM256_CONFIG = flow/$(FLOW_TOP)_mem256/config.tcl
MEM256_SDC = constraints/$(FLOW_TOP)_mem256.func.sdc
MEM256_SHIFT_SDC = constraints/$(FLOW_TOP)_mem256.shift.sdc
mem256_pin_reference = $(compact_layout)
mem256_flow = $(MAKE) -s FLOW_BUILD=$(MEM256_BUILD) FLOW_FILES=$(mem256_files) FLOW_CONFIG=$(MEM256_CONFIG) \
  FLOW_SCRIPTS=flow/$(FLOW_TOP)_mem256 FLOW_SDC=$(MEM256_SDC) \
  FLOW_FLOORPLAN_INPUTS="$(mem256_pin_reference) $(KIT_DIR)/ban_list.txt $(KIT_DIR)/setRC.tcl \
    flow/$(FLOW_TOP)_rev3/config.tcl flow/$(FLOW_TOP)_compact/config.tcl" \
  FLOW_ROUTE_INPUTS=flow/port_reference.tcl
mem256_layout = $(MEM256_BUILD)/final/$(FLOW_TOP).def
mem256_netlist = $(MEM256_BUILD)/final/$(FLOW_TOP).v
mem256_database = $(MEM256_BUILD)/eco/$(FLOW_TOP).odb
mem256_chains = $(MEM256_BUILD)/place/scan_chains.txt

# Scripts and constraints that the derivative's stages read besides their own
ifeq ($(FLOW_BUILD),$(MEM256_BUILD))
mem256_shift_inputs = flow/$(FLOW_TOP)_mem256/shift_mode.tcl $(MEM256_SHIFT_SDC)
place_inputs += flow/$(FLOW_TOP)_compact/place.tcl flow/$(FLOW_TOP)_compact/spares.tcl eco/spare_grid.tcl
cts_inputs += flow/$(FLOW_TOP)_rev3/clock.tcl flow/$(FLOW_TOP)_rev3/clock_balance.tcl flow/$(FLOW_TOP)_rev3/trunk.tcl \
  $(mem256_shift_inputs)
route_inputs += flow/$(FLOW_TOP)_compact/route.tcl flow/$(FLOW_TOP)_rev3/trunk.tcl $(mem256_shift_inputs)

# Repair the routed database on the extracted wires, as a stage of its own
# The targets are named apart from the released ECO's, whose make include
# already has an eco target.
eco_product = $(FLOW_BUILD)/eco/$(FLOW_TOP).odb
eco_inputs = $(route_product) $(flow_common) flow/setup_corners.tcl flow/port_reference.tcl \
  $(FLOW_SCRIPTS)/eco.tcl $(mem256_shift_inputs)
$(eval $(call stage_stamp,eco))

$(eco_product): $(FLOW_BUILD)/eco/inputs.sha256
	$(call run_stage,eco,$(call lay_out,$(FLOW_SCRIPTS)/eco.tcl),,$(call stage_views,eco) $(FLOW_BUILD)/eco/summary.txt)

# Write the final views from the ECO
# The released final stage reads the route, so the derivative's has a stamp
# folder of its own and writes the same products.
final_eco_inputs = $(eco_product) $(flow_common) $(FLOW_SCRIPTS)/finish.tcl flow/merge_gds.py
$(eval $(call stage_stamp,final_eco))

$(FLOW_BUILD)/final/views.txt: $(FLOW_BUILD)/final_eco/inputs.sha256
	@mkdir -p $(FLOW_BUILD)/final
	$(call run_stage,final,$(call lay_out,$(FLOW_SCRIPTS)/finish.tcl) && \
	  klayout -zz -rd def_file=$(final_layout) -rd views=$(FLOW_BUILD)/final/views.txt \
	    -rd top_name=$(FLOW_TOP) -rd out_file=$(gds_product) -r flow/merge_gds.py,$(FLOW_BUILD)/final,$(final_products))

.PHONY: routed-eco final-from-eco
routed-eco: $(eco_product)
final-from-eco: $(FLOW_BUILD)/final/views.txt
endif

# The inner make, whose flow folder is the derivative's, runs the stages
ifneq ($(FLOW_BUILD),$(MEM256_BUILD))

# Write the derivative's constraints from the released ones
# The list of derated memories differs, since the 256x256 macro has a typical
# view only, as the 256x128 and 256x64 macros have. The register port's ready
# outputs take the core reset's constraints in functional mode.
mem256_sdc_edit = sed -e '1s/$$/, wide index memories/' \
  -e '2s/^$$/\# Written by make mem256-constraints from the released constraints\n/' \
  -e '/^set memories /s|fakeram_256x64}|fakeram_256x64 */fakeram7_256x256}|'
$(MEM256_SDC): constraints/$(FLOW_TOP).func.sdc constraints/core_reset_port.sdc
	{ $(mem256_sdc_edit) $<; echo; cat constraints/core_reset_port.sdc; } > $@
	grep -q '^set memories .*fakeram7_256x256}\]$$' $@
$(MEM256_SHIFT_SDC): constraints/$(FLOW_TOP).shift.sdc
	$(mem256_sdc_edit) $< > $@
	grep -q '^set memories .*fakeram7_256x256}\]$$' $@

# Check that the committed constraints are what make writes
.PHONY: mem256-constraints check-mem256-constraints
mem256-constraints: $(MEM256_SDC) $(MEM256_SHIFT_SDC)
check-mem256-constraints:
	@mkdir -p $(MEM256_BUILD)/constraints
	$(MAKE) -s $(MEM256_BUILD)/constraints/func.sdc MEM256_SDC=$(MEM256_BUILD)/constraints/func.sdc
	$(MAKE) -s $(MEM256_BUILD)/constraints/shift.sdc MEM256_SHIFT_SDC=$(MEM256_BUILD)/constraints/shift.sdc
	diff $(MEM256_BUILD)/constraints/func.sdc $(MEM256_SDC)
	diff $(MEM256_BUILD)/constraints/shift.sdc $(MEM256_SHIFT_SDC)

# Stages of the derivative, each restarting when its inputs' content changed
.PHONY: mem256-synth mem256-floorplan mem256-place mem256-cts mem256-route mem256-eco mem256
mem256-synth: $(kit_products) $(mem256_files)
	$(mem256_flow) synth
mem256-floorplan: mem256-synth $(mem256_pin_reference)
	$(mem256_flow) floorplan
mem256-place: mem256-floorplan
	$(mem256_flow) place
mem256-cts: mem256-place
	$(mem256_flow) cts
mem256-route: mem256-cts
	$(mem256_flow) route
mem256-eco: mem256-route
	$(mem256_flow) routed-eco
$(mem256_layout) $(mem256_netlist) &: mem256-eco
	$(mem256_flow) final-from-eco

# Build every file that the design file and sign-off name
mem256: $(mem256_layout) $(mem256_files) $(mem256_bench) $(mem256_pin_reference)

# Checks of the derivative
.PHONY: mem256-check-floorplan mem256-check-routed mem256-check-route mem256-check-banned
.PHONY: mem256-spare-check mem256-equivalence mem256-scan-shift mem256-picture mem256-zones mem256-judge
mem256-check-floorplan: mem256-place
	$(mem256_flow) check-floorplan
mem256-check-routed: mem256-eco
	python3 scripts/check_routed.py --summary $(MEM256_BUILD)/eco/summary.txt --pending signoff/pending
mem256-check-banned: mem256
	python3 scripts/check_banned.py --netlist $(mem256_netlist) --ban-list $(KIT_DIR)/ban_list.txt

# Equivalence of the routed netlist with the derivative's RTL
# The job is written as the flow's, with the derivative's settings, whose
# libraries hold the 256x256 macro's view.
mem256_equivalence_dir = $(MEM256_BUILD)/equivalence_routed
mem256_rtl_sources = $(shell sed -e 's://.*::' -e '/^[[:space:]]*$$/d' $(mem256_files))
mem256-equivalence: mem256
	@mkdir -p $(mem256_equivalence_dir)
	$(call run_stage,equivalence,work=$$(realpath $(mem256_equivalence_dir)) && \
	  $(call write_equivalence_job,$$work,$(mem256_netlist),$$(realpath $(MEM256_BUILD)/synth/stages),$(EQUIVALENCE_BUDGET_S),$(equivalence_clocks),$(equivalence_constants),$(equivalence_removed)) \
	    -config $(MEM256_CONFIG) && \
	  $(call write_reference,$$work,$(FLOW_TOP),$(mem256_rtl_sources),$(equivalence_removed)) && \
	  $(call check_equivalence,$$work,$(EQUIVALENCE_BUDGET_S)),$(mem256_equivalence_dir))
mem256-scan-shift: mem256
	$(mem256_flow) scan-shift SCAN_SHIFT_NETLIST=$(mem256_netlist) SCAN_SHIFT_DIR=$(MEM256_BUILD)/scan_shift_routed

# Floorplan check with the derivative's settings on the compact placed layout, which must fail
# Exit 1 with a failed macro count or zone row is that rejection. A crash or
# a pass fails the target. The compact settings cannot read the derivative's
# layout at all, since they load no 256x256 view.
mem256_cross_check = status=0; mkdir -p $(MEM256_BUILD)/cross_check; \
  FLOW_BUILD_DIR=$(2) FLOW_CONFIG=$(3) CHECK_DEF=$(4) $(call lay_out,scripts/check_floorplan.tcl) \
    > $(MEM256_BUILD)/cross_check/$(1).log 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL)|floorplan check' $(MEM256_BUILD)/cross_check/$(1).log; \
  if [ $$status -eq 1 ] && grep -qE '^FAIL macro (count|zones)' $(MEM256_BUILD)/cross_check/$(1).log; then \
    echo "$(1): rejected, as it must be"; else echo "$(1): not rejected (exit $$status)"; exit 1; fi
.PHONY: mem256-check-floorplan-cross
mem256-check-floorplan-cross: mem256-place compact-place
	@$(call mem256_cross_check,compact_layout,$(MEM256_BUILD),$(MEM256_CONFIG),$(COMPACT_BUILD)/place/$(FLOW_TOP).def)

# Zone table of the placed and the routed layout
# The bar channel opens onto the centre, so the table cuts it off at the
# centre's east edge in the settings (156.80 um).
mem256_lef_dir = $(MEM256_BUILD)/zones/lef
mem256_zone_table = python3 scripts/zone_table.py --lef-dir $(mem256_lef_dir) --split 156.80
mem256-zones: mem256
	@mkdir -p $(mem256_lef_dir)
	ln -sf $(realpath $(KIT_DIR)/flow/platforms/asap7/lef)/asap7sc7p5t_28_*_1x_220121a.lef \
	  $(realpath $(KIT_DIR)/flow/platforms/asap7/lef)/fakeram_256x*.lef \
	  $(realpath $(KIT_DIR)/flow/platforms/asap7/lef)/fakeram7_256x256.lef $(mem256_lef_dir)/
	$(mem256_zone_table) --def $(MEM256_BUILD)/place/$(FLOW_TOP).def --csv $(MEM256_BUILD)/zones/place.csv
	$(mem256_zone_table) --def $(mem256_layout) --csv $(MEM256_BUILD)/zones/final.csv

# Worst paths, bar macro paths and congestion at placement and on the global routes
# The router's own report names overflow and crowded gcells, and the open
# router's heat map, drawn from the stage's DEF, gives the congestion in
# front of every macro pin edge.
mem256_judge = mkdir -p $(MEM256_BUILD)/judge && FLOW_BUILD_DIR=$(MEM256_BUILD) FLOW_CONFIG=$(MEM256_CONFIG) \
  JUDGE_STAGE=$(1) $(call lay_out,flow/$(FLOW_TOP)_mem256/judge.tcl) > $(MEM256_BUILD)/judge/$(1).log 2>&1; \
  status=$$?; grep -E '^\[[0-9]+ s\]|^(worst|bar macro|u_bar)|^ +-?[0-9.]+ ps |GRT-9012|: [0-9]+ connected' \
    $(MEM256_BUILD)/judge/$(1).log; \
  echo "judge $(1): exit $$status"; test $$status -eq 0
mem256_congestion = FLOW_BUILD_DIR=$(MEM256_BUILD) FLOW_CONFIG=$(MEM256_CONFIG) \
  CONGESTION_DEF=$(MEM256_BUILD)/$(1)/$(FLOW_TOP).def CONGESTION_DIR=$(MEM256_BUILD)/judge CONGESTION_NAME=congestion_$(1) \
  $(call open_layout,flow/$(FLOW_TOP)_mem256/congestion.tcl) > $(MEM256_BUILD)/judge/congestion_$(1).log 2>&1; \
  status=$$?; grep -E '^\[[0-9]+ s\]|^macro|%$$' $(MEM256_BUILD)/judge/congestion_$(1).log; \
  echo "congestion $(1): exit $$status"; test $$status -eq 0
mem256-judge: mem256-route
	@$(call mem256_judge,place)
	@$(call mem256_judge,grt)
	@$(call mem256_congestion,place)
	@$(call mem256_congestion,grt)

# Clock report with every macro clock pin, and the SLVT share, under the updated RC
mem256_check_log = $(MEM256_BUILD)/final/check_$(1).log
mem256_check_verdict = > $(call mem256_check_log,$(1)) 2>&1 || status=1; grep -E '^(PASS|FAIL)' $(call mem256_check_log,$(1))
mem256-check-route: mem256
	@status=0; \
	for corner in SS TT FF; do \
	  FLOW_BUILD_DIR=$(MEM256_BUILD) FLOW_CONFIG=$(MEM256_CONFIG) CLOCK_CORNER=$$corner CLOCK_MACRO_PINS=1 CLOCK_LEVELS=1 \
	    CLOCK_LAYOUT=$(mem256_database) CLOCK_GATE_BUFFERS=1 \
	    $(call lay_out,scripts/clock_report.tcl) $(call mem256_check_verdict,clock_$$corner); \
	done; \
	FLOW_BUILD_DIR=$(MEM256_BUILD) FLOW_CONFIG=$(MEM256_CONFIG) $(call lay_out,scripts/slvt_share.tcl) \
	  $(call mem256_check_verdict,slvt_share); \
	echo "mem256-check-route: exit $$status"; exit $$status

# The clusters placed with the design, each kind within the reach of every cell
mem256-spare-check: mem256
	@mkdir -p $(MEM256_BUILD)/check
	$(call run_stage,spare_check,python3 scripts/check_spares.py --layout $(mem256_layout) --chains $(mem256_chains) \
	  --ban-list $(KIT_DIR)/ban_list.txt --platform $(KIT_DIR)/flow/platforms/asap7 \
	  --macro-lef $(KIT_DIR)/flow/platforms/asap7/lef/fakeram7_256x256.lef \
	  --clusters-min 64 --clusters-max 64 \
	  --cluster-spread 4.0 --macro-halo 1.0 --scan-enable-port scan_en,$(MEM256_BUILD)/check)

# Picture of the routed layout with the memory gates and spare clusters marked
mem256_picture = $(MEM256_BUILD)/final_picture/$(FLOW_TOP).png
$(mem256_picture): $(mem256_layout) flow/pictures_mem256.tcl flow/setup.tcl $(MEM256_CONFIG)
	@mkdir -p $(MEM256_BUILD)/final_picture
	$(call run_stage,final_picture,FLOW_BUILD_DIR=$(MEM256_BUILD) FLOW_CONFIG=$(MEM256_CONFIG) FLOW_PICTURE_STAGE=final \
	  FLOW_PICTURE_DIR=final_picture $(call open_layout,flow/pictures_mem256.tcl),$(MEM256_BUILD)/final_picture,$@)

mem256-picture: $(mem256_picture)

# Shrink the picture by the factor that took revision 3's to 1000 px
# Every picture is drawn at 10 px an um, so the compact design's and this one
# keep one scale.
doc/layout_mem256.png: $(mem256_picture) $(rev3_picture)
	width=$$(identify -format %w $(mem256_picture)); rev3_width=$$(identify -format %w $(rev3_picture)); \
	  convert $< -resize $$(( (width * 1000 + rev3_width / 2) / rev3_width ))x $@

# Four-state check of the synthesized and routed netlists
# The 256x256 macro and the memory gate take their models from the derivative's bench.
mem256_four_state = $(MEM256_BUILD)/four_state_netlist
mem256_four_state_netlist = python3 scripts/four_state_netlist.py \
  --model $(mem256_sources)/tb/models/ICGx8DC_ASAP7_75t_L.sv --model $(mem256_sources)/tb/models/fakeram7_256x256.sv
.PHONY: mem256-four-state-netlist mem256-four-state-netlist-planted
mem256-four-state-netlist: $(mem256_bench)
	@status=0; \
	for stage in synth final; do \
	  echo "=== $@: $$stage netlist $(MEM256_BUILD)/$$stage/$(FLOW_TOP).v"; \
	  $(mem256_four_state_netlist) --netlist $(MEM256_BUILD)/$$stage/$(FLOW_TOP).v --work $(mem256_four_state)/$$stage \
	    || status=1; \
	done; \
	echo "$@: exit $$status"; exit $$status

# Copies of both netlists with the divider toggle's clear cut, which the check must reject
mem256-four-state-netlist-planted: $(mem256_bench)
	@mkdir -p $(mem256_four_state); \
	status=0; \
	for stage in synth final; do \
	  work=$(mem256_four_state)/planted_$$stage; \
	  result=0; \
	  $(mem256_four_state_netlist) --netlist $(MEM256_BUILD)/$$stage/$(FLOW_TOP).v --work $$work --cut-divider-clear \
	    > $$work.log 2>&1 || result=$$?; \
	  grep -v -E '^cycle ([2-9]|[0-9]{2,}):' $$work.log; \
	  if [ $$result -eq 1 ] && grep -q 'the divider toggle or axil_aclk is unknown' $$work/four_state.log; then \
	    echo "$@: $$stage rejected, as it must be ($$(grep -c '^cycle .*axil_aclk is unknown' $$work/four_state.log) cycles of axil_aclk unknown)"; \
	  else \
	    echo "$@: $$stage not rejected on the divider (exit $$result)"; status=1; \
	  fi; \
	done; \
	echo "$@: exit $$status"; exit $$status

endif
