# Wide index memories: revision 3's RTL and bench with the memory patch set

MEM256_BUILD ?= build/$(FLOW_TOP)_mem256
mem256_sources = $(MEM256_BUILD)/src
mem256_files = $(mem256_sources)/rtl/files.f
mem256_bench = $(mem256_sources)/tb/cce_slice_tb.sv

# Patch copies of the released RTL and testbench: revision 2's patch,
# revision 3's, the memory patch set and the register port's
# The file list of the copy names its files from the repository root, as
# the released one does.
$(mem256_files): rtl/files.f $(wildcard rtl/*.sv) eco/rev2/rtl.patch eco/rev3/rtl.patch eco/mem256/rtl.patch \
  eco/port/rtl.patch
	rm -rf $(mem256_sources)/rtl
	mkdir -p $(mem256_sources)
	cp -r rtl $(mem256_sources)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(mem256_sources) < eco/rev2/rtl.patch
	patch -s -p1 --no-backup-if-mismatch -d $(mem256_sources) < eco/rev3/rtl.patch
	patch -s -p1 --no-backup-if-mismatch -d $(mem256_sources) < eco/mem256/rtl.patch
	patch -s -p1 --no-backup-if-mismatch -d $(mem256_sources) < eco/port/rtl.patch
	sed -i 's#^rtl/#$(mem256_sources)/rtl/#' $@

$(mem256_bench): $(wildcard tb/*.sv tb/*.sh tb/*.rst tb/models/*.sv) eco/rev2/tb.patch eco/rev3/tb.patch eco/mem256/tb.patch
	rm -rf $(mem256_sources)/tb
	mkdir -p $(mem256_sources)
	cp -r tb $(mem256_sources)/tb
	patch -s -p1 --no-backup-if-mismatch -d $(mem256_sources) < eco/rev2/tb.patch
	patch -s -p1 --no-backup-if-mismatch -d $(mem256_sources) < eco/rev3/tb.patch
	patch -s -p1 --no-backup-if-mismatch -d $(mem256_sources) < eco/mem256/tb.patch

.PHONY: mem256-sources mem256-rtl-sources mem256-bench
mem256-sources: $(mem256_files) $(mem256_bench)
mem256-rtl-sources: $(mem256_files)

# Every run of revision 3's bench on the derivative's RTL, in Verilator
mem256-bench: $(mem256_files) $(mem256_bench)
	RTL_FILES=$(mem256_files) BENCH_BUILD=$(MEM256_BUILD)/bench bash $(mem256_sources)/tb/run.sh verilator

# ---------------------------------------------------------------------------
# Verification of the derivative: its own cases, planted faults and the
# four-state check

mem256_cases = tests/cases/mem256
mem256_threads ?= 3

.PHONY: mem256-cases check-mem256-cases mem256-bench-cases mem256-faults mem256-four-state

# Regenerate the derivative's cases from the model
mem256-cases:
	python3 model/gen_mem256_cases.py

# Check that the committed cases equal what the model writes
check-mem256-cases:
	rm -rf $(MEM256_BUILD)/cases_check
	python3 model/gen_mem256_cases.py $(MEM256_BUILD)/cases_check
	diff -r -x README.rst $(mem256_cases) $(MEM256_BUILD)/cases_check

# Runs of the unchanged bench on the derivative's cases
# The bench loads a run's case by name from +cases, so the bars run sends
# the whole-set case, the backpressure run the crowded one (mixed) and the
# lap run the cycle model's counterexamples.
mem256_case_runs = bars backpressure lap
mem256-bench-cases: $(mem256_files) $(mem256_bench)
	RTL_FILES=$(mem256_files) BENCH_BUILD=$(MEM256_BUILD)/bench_cases THREADS=$(mem256_threads) \
	  PLUSARGS="+cases=$(mem256_cases)" bash $(mem256_sources)/tb/run.sh verilator $(mem256_case_runs)

# Plant each whole-set write fault in a copy of the sources and require the
# case runs to fail
# The error limit is raised so that a failed assertion does not end the run,
# which shows whether the stream comparison also sees the fault. The clean
# copy goes first and must pass.
mem256_faults = $(addprefix eco/mem256/faults/,set_write_from_stale_read.patch set_write_zero_ways.patch \
  set_read_in_write_cycle.patch set_copy_reused.patch)
mem256_fault_build = $(MEM256_BUILD)/faults
mem256_set_assertions = is written from a read\|changes way\|accessed apart\|is not its own read
mem256-faults: $(mem256_files) $(mem256_bench)
	@status=0; \
	for fault in clean $(mem256_faults); do \
	  name=$$(basename $$fault .patch); copy=$(mem256_fault_build)/$$name; \
	  echo "mem256-faults: $$name"; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(mem256_sources) $$copy/src; \
	  if [ $$fault != clean ] && ! patch -s -p4 -d $$copy/src < $$fault; then \
	    echo "mem256-faults: $$name does not apply"; status=1; continue; fi; \
	  sed -i 's#^$(mem256_sources)/#'$$copy'/src/#' $$copy/src/rtl/files.f; \
	  RTL_FILES=$$copy/src/rtl/files.f BENCH_BUILD=$$copy/bench THREADS=$(mem256_threads) \
	    PLUSARGS="+cases=$(mem256_cases) +verilator+error+limit+100000" \
	    bash $$copy/src/tb/run.sh verilator $(mem256_case_runs) > $$copy/runs.log 2>&1; \
	  result=$$?; sed 's/^/mem256-faults:   /' $$copy/runs.log | grep -v 'building\|built in'; \
	  if grep -q 'build failed' $$copy/runs.log; then \
	    echo "mem256-faults: $$name does not build"; status=1; continue; fi; \
	  if [ $$fault = clean ]; then \
	    [ $$result -eq 0 ] || { echo "mem256-faults: the clean copy FAILED"; status=1; }; continue; fi; \
	  caught=0; \
	  for run in $(mem256_case_runs); do \
	    log=$$copy/bench/verilator/$$run.log; \
	    first=$$(grep -m 1 "BENCH FAIL\|$(mem256_set_assertions)" $$log); \
	    assertions=$$(grep -c "$(mem256_set_assertions)" $$log); \
	    stream=$$(grep -m 1 'BENCH FAIL' $$log); \
	    if [ -n "$$first" ]; then caught=1; fi; \
	    echo "mem256-faults:   $$run: $$assertions failed set assertions, stream: $${stream:-no mismatch}"; \
	    echo "mem256-faults:   $$run: first: $${first:-none}"; \
	  done; \
	  if [ $$caught -eq 1 ] && [ $$result -ne 0 ]; then echo "mem256-faults: $$name caught"; \
	  else echo "mem256-faults: $$name NOT CAUGHT"; status=1; fi; \
	done; \
	echo "mem256-faults: exit $$status"; exit $$status

# Control outputs of the derivative's RTL after reset, in four states
# The memory gate's cell model and the 256x256 macro model come from the
# patched bench.
mem256_four_state_files = $(MEM256_BUILD)/four_state/rtl_files.f
mem256-four-state: $(mem256_files) $(mem256_bench)
	mkdir -p $(MEM256_BUILD)/four_state
	{ cat $(mem256_files); echo $(mem256_sources)/tb/models/ICGx8DC_ASAP7_75t_L.sv; \
	  echo $(mem256_sources)/tb/models/fakeram7_256x256.sv; } > $(mem256_four_state_files)
	RTL_FILES=$(mem256_four_state_files) FOUR_STATE_BUILD=$(MEM256_BUILD)/four_state SIMULATOR_THREADS=$(mem256_threads) \
	  bash scripts/four_state.sh
