# Four-state check of the gate netlists

# The netlists are read where their flows left them and are not
# prerequisites, so these checks never start a layout run. A missing netlist
# fails the check. The memory gate's model comes from revision 3's patched bench.
four_state_netlist = python3 scripts/four_state_netlist.py --model $(rev3_sources)/tb/models/ICGx8DC_ASAP7_75t_L.sv
compact_four_state = $(COMPACT_BUILD)/four_state_netlist

# $(call four_state_netlists,TARGET,NAME:NETLIST ...,BUILD), every netlist run whatever the one before gave
four_state_netlists = status=0; \
  for pair in $(2); do \
    echo "=== $(1): $${pair%%:*} netlist $${pair\#*:}"; \
    $(four_state_netlist) --netlist $${pair\#*:} --work $(3)/$${pair%%:*} || status=1; \
  done; \
  echo "$(1): exit $$status"; exit $$status

.PHONY: compact-four-state compact-four-state-planted rev3-four-state-netlist

# Synthesized and routed netlists of the compact design
compact-four-state: $(rev3_bench)
	@$(call four_state_netlists,$@,synth:$(COMPACT_BUILD)/synth/$(FLOW_TOP).v final:$(COMPACT_BUILD)/final/$(FLOW_TOP).v,$(compact_four_state))

# Copies of both compact netlists with the divider toggle's clear cut, which the check must reject
# Exit 1 with the bench's divider line is that rejection. A pass, a crash or
# a failure on other outputs alone fails the target.
compact-four-state-planted: $(rev3_bench)
	@mkdir -p $(compact_four_state); \
	status=0; \
	for stage in synth final; do \
	  work=$(compact_four_state)/planted_$$stage; \
	  result=0; \
	  $(four_state_netlist) --netlist $(COMPACT_BUILD)/$$stage/$(FLOW_TOP).v --work $$work --cut-divider-clear \
	    > $$work.log 2>&1 || result=$$?; \
	  grep -v -E '^cycle ([2-9]|[0-9]{2,}):' $$work.log; \
	  if [ $$result -eq 1 ] && grep -q 'the divider toggle or axil_aclk is unknown' $$work/four_state.log; then \
	    echo "$@: $$stage rejected, as it must be ($$(grep -c '^cycle .*axil_aclk is unknown' $$work/four_state.log) cycles of axil_aclk unknown)"; \
	  else \
	    echo "$@: $$stage not rejected on the divider (exit $$result)"; status=1; \
	  fi; \
	done; \
	echo "$@: exit $$status"; exit $$status

# Routed netlist of revision 3, for comparison
rev3-four-state-netlist: $(rev3_bench)
	@$(call four_state_netlists,$@,final:$(REV3_BUILD)/final/$(FLOW_TOP).v,$(REV3_BUILD)/four_state_netlist)

# Routed netlists of the ECO, the 1,188 MHz grade, the spare base and revision 2
.PHONY: eco-four-state-netlist grade-four-state-netlist spare-four-state-netlist rev2-four-state-netlist
eco-four-state-netlist: $(rev3_bench)
	@$(call four_state_netlists,$@,final:$(eco_netlist),$(ECO_BUILD)/four_state_netlist)

grade-four-state-netlist: $(rev3_bench)
	@$(call four_state_netlists,$@,final:$(grade_netlist),$(GRADE_BUILD)/four_state_netlist)

spare-four-state-netlist: $(rev3_bench)
	@$(call four_state_netlists,$@,final:$(spare_netlist),$(SPARE_BUILD)/four_state_netlist)

rev2-four-state-netlist: $(rev3_bench)
	@$(call four_state_netlists,$@,final:$(rev2_netlist),$(REV2_BUILD)/four_state_netlist)
