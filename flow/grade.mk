# cce_slice 1,188 MHz grade

# The grade runs the flow in its own folder, on the updated kit and in the
# outline, pins and macro places of the released ECO layout.
GRADE ?= 1188
GRADE_BUILD ?= build/$(FLOW_TOP)_$(GRADE)
GRADE_CONFIG = flow/$(FLOW_TOP)_$(GRADE)/config.tcl
GRADE_SDC = constraints/$(FLOW_TOP)_$(GRADE).func.sdc
grade_outline = build/$(FLOW_TOP)_eco/final/$(FLOW_TOP).def
grade_flow = $(MAKE) -s FLOW_BUILD=$(GRADE_BUILD) FLOW_FILES=$(port_files) FLOW_CONFIG=$(GRADE_CONFIG) \
  FLOW_SCRIPTS=flow/$(FLOW_TOP)_$(GRADE) FLOW_SDC=$(GRADE_SDC) \
  FLOW_FLOORPLAN_INPUTS="$(grade_outline) build/kit/ban_list.txt build/kit/setRC.tcl" \
  FLOW_ROUTE_INPUTS=flow/port_reference.tcl
grade_layout = $(GRADE_BUILD)/final/$(FLOW_TOP).def
grade_netlist = $(GRADE_BUILD)/final/$(FLOW_TOP).v

# Write the grade's functional constraints from the released ones
# The core period differs, and every budget follows it as released. The
# register port's ready outputs take the core reset's constraints.
$(GRADE_SDC): constraints/$(FLOW_TOP).func.sdc constraints/core_reset_port.sdc
	{ sed -e '1s/.*/# cce_slice functional mode, 1,188 MHz grade/' \
	  -e '2s/^$$/# Written by make grade-constraints from the released functional constraints\n/' \
	  -e 's/^set core_period 937.6$$/set core_period 841.75/' $<; echo; cat constraints/core_reset_port.sdc; } > $@
	grep -q '^set core_period 841.75$$' $@

.PHONY: grade-constraints check-grade-constraints
grade-constraints: $(GRADE_SDC)

check-grade-constraints:
	@mkdir -p $(GRADE_BUILD)
	$(MAKE) -s $(GRADE_BUILD)/constraints.sdc GRADE_SDC=$(GRADE_BUILD)/constraints.sdc
	diff $(GRADE_BUILD)/constraints.sdc constraints/$(FLOW_TOP)_$(GRADE).func.sdc

# Stages of the grade, each restarting when its inputs' content changed
.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade
grade-synth: $(kit_products) $(port_files)
	$(grade_flow) synth
grade-floorplan: $(kit_products) $(eco_layout)
	$(grade_flow) floorplan
grade-place: grade-floorplan
	$(grade_flow) place
grade-cts: grade-place
	$(grade_flow) cts
grade-route: grade-cts
	$(grade_flow) route
grade: grade-route
	$(grade_flow) gds

# Checks of the grade
.PHONY: grade-check-floorplan grade-check-routed grade-check-route grade-check-banned grade-compare-macros
.PHONY: grade-equivalence grade-scan-shift grade-picture
grade-check-floorplan: grade-place
	$(grade_flow) check-floorplan
grade-check-routed: grade-route
	$(grade_flow) check-routed
grade-check-route: grade
	$(grade_flow) check-route
grade-check-banned: grade
	python3 scripts/check_banned.py --netlist $(grade_netlist) --ban-list build/kit/ban_list.txt
grade-compare-macros: grade
	python3 scripts/compare_macros.py --frozen $(grade_outline) --layout $(grade_layout)
grade-equivalence: grade
	$(grade_flow) equivalence-routed
grade-scan-shift: grade
	$(grade_flow) scan-shift-routed
grade-picture: grade
	$(grade_flow) final-picture

# Shrink the grade's routed layout picture for the documents
doc/layout_$(GRADE).png: $(GRADE_BUILD)/final_picture/$(FLOW_TOP).png
	convert $< -resize 1000x $@
