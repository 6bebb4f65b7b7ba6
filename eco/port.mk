# Register port held while the core is in reset: the released RTL's patched copy

PORT_BUILD ?= build/$(FLOW_TOP)_port
port_sources = $(PORT_BUILD)/src
port_files = $(port_sources)/rtl/files.f

# Patch a copy of the released RTL
# The file list of the copy names its files from the repository root, as
# the released one does.
$(port_files): rtl/files.f $(wildcard rtl/*.sv) eco/port/rtl.patch
	rm -rf $(port_sources)/rtl
	mkdir -p $(port_sources)
	cp -r rtl $(port_sources)/rtl
	patch -s -p1 -d $(port_sources) < eco/port/rtl.patch
	sed -i 's#^rtl/#$(port_sources)/rtl/#' $@

.PHONY: port-sources
port-sources: $(port_files)

# Write the functional constraints of the designs at 1,066.5 MHz that take
# the patch, from the released ones
# Only the register port's ready outputs differ, which take the core reset's
# constraints. The grade and the derivative append them to their own.
PORT_SDC = constraints/$(FLOW_TOP)_port.func.sdc
$(PORT_SDC): constraints/$(FLOW_TOP).func.sdc constraints/core_reset_port.sdc
	{ sed -e '1s/$$/, register port held in a core reset/' \
	  -e '2s/^$$/# Written by make port-constraints from the released constraints\n/' $<; \
	  echo; cat constraints/core_reset_port.sdc; } > $@

# Check that the committed constraints are what make writes
.PHONY: port-constraints check-port-constraints
port-constraints: $(PORT_SDC)
check-port-constraints:
	@mkdir -p $(PORT_BUILD)/constraints
	$(MAKE) -s $(PORT_BUILD)/constraints/func.sdc PORT_SDC=$(PORT_BUILD)/constraints/func.sdc
	diff $(PORT_BUILD)/constraints/func.sdc $(PORT_SDC)

# Synthesis of the patched copy with the released settings, which sign-off
# compares with the RTL and the ECO's netlists
# The inner make, whose flow folder is the copy's, reruns synthesis only when
# the copy's content changed.
port_synth = $(PORT_BUILD)/synth/$(FLOW_TOP).v
port_flow = $(MAKE) -s FLOW_BUILD=$(PORT_BUILD) FLOW_FILES=$(port_files) FLOW_CONFIG=$(ECO_CONFIG) FLOW_SDC=$(PORT_SDC) \
  ECO_FROM=$(ECO_FROM)
ifneq ($(FLOW_BUILD),$(PORT_BUILD))
$(port_synth): $(port_files) flow_always
	$(port_flow) synth
endif

.PHONY: port-synth
port-synth: $(port_synth)
