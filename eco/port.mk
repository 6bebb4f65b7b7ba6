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
	patch -s -p1 --no-backup-if-mismatch -d $(port_sources) < eco/port/rtl.patch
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

# ---------------------------------------------------------------------------
# Function of the patched copy: every bench run, the fault seen on the
# released RTL, and the release assertion seen on a planted fault

port_bench = $(PORT_BUILD)/bench
port_bench_released = $(PORT_BUILD)/bench_released
port_planted_release = $(PORT_BUILD)/planted_release
port_released_fail = ^BENCH FAIL: axil edge [0-9]*: awready wready arready are [01]* while the core is in reset
port_release_message = axil_clk edge one core_clk cycle after the core release

.PHONY: port-bench port-bench-released port-bench-planted-release

# Every run of the released bench on the patched copy, in Verilator
port-bench: $(port_files)
	RTL_FILES=$(port_files) BENCH_BUILD=$(port_bench) bash tb/run.sh verilator

# The reset_port run must fail on the released RTL, at the first axil_aclk
# edge whose ready outputs are high in a core reset
port-bench-released:
	@rm -rf $(port_bench_released); mkdir -p $(port_bench_released); \
	RTL_FILES=rtl/files.f BENCH_BUILD=$(port_bench_released) bash tb/run.sh verilator reset_port \
	  | tee $(port_bench_released)/runs.log; \
	log=$(port_bench_released)/verilator/reset_port.log; \
	if grep -q '^reset_port *FAIL ' $(port_bench_released)/runs.log && grep -q '$(port_released_fail)' $$log; then \
	  echo "port-bench-released: PASS, reset_port fails on the released RTL: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	else \
	  echo "port-bench-released: FAIL, reset_port did not fail on the released RTL's ready outputs"; exit 1; \
	fi

# Lengthen the core reset's synchronizer to four stages in a copy of the
# patched RTL, so that the core is released two core_clk cycles after the
# divider restarts
# The reset_core run must then fail on the release assertion of the clock
# and reset unit.
port-bench-planted-release: $(port_files)
	rm -rf $(port_planted_release)
	mkdir -p $(port_planted_release)/src
	cp -r $(port_sources)/rtl $(port_planted_release)/src/rtl
	perl -0pi -e 's/\.STAGES(\s*)\(2\),(\s*\.ASYNC_CLEAR\s*\(1\)\s*\)\s*u_sync_core\b)/.STAGES$$1(4),$$2/' \
	  $(port_planted_release)/src/rtl/cce_clock_reset.sv
	grep -Pzq '\.STAGES\s*\(4\),\s*\.ASYNC_CLEAR\s*\(1\)\s*\)\s*u_sync_core\b' \
	  $(port_planted_release)/src/rtl/cce_clock_reset.sv
	sed -i 's#^$(port_sources)/#$(port_planted_release)/src/#' $(port_planted_release)/src/rtl/files.f
	@RTL_FILES=$(port_planted_release)/src/rtl/files.f BENCH_BUILD=$(port_planted_release) \
	  bash tb/run.sh verilator reset_core | tee $(port_planted_release)/runs.log; \
	log=$(port_planted_release)/verilator/reset_core.log; \
	if grep -q '^reset_core *FAIL ' $(port_planted_release)/runs.log && grep -q '$(port_release_message)' $$log; then \
	  echo "port-bench-planted-release: PASS, reset_core fails on the release assertion: $$(grep -m 1 '$(port_release_message)' $$log)"; \
	else \
	  echo "port-bench-planted-release: FAIL, reset_core did not fail on the release assertion"; exit 1; \
	fi
