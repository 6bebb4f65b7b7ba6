# Wide index memories against revision 3, cycle by cycle

mem256_compare = $(MEM256_BUILD)/compare
mem256_compare_planted = $(MEM256_BUILD)/compare_planted
mem256_port_monitor = eco/rev3/cce_port_trace.sv
mem256_index_monitor = eco/mem256/cce_index_trace.sv
mem256_planted_delay = eco/mem256/faults/compare_glyph_write_late.patch
mem256_compare_sources = $(rev3_files) $(rev3_bench) $(mem256_files) $(mem256_bench) $(mem256_port_monitor) \
  $(mem256_index_monitor) scripts/compare_revisions.py design_mem256.json design_rev3.json

# Add runs beyond the lists, each its plusargs, separated by ';'
# For example, the cases of tests/cases/mem256:
#   make mem256-compare-bench MEM256_EXTRA_RUNS='+test=bars +cases=tests/cases/mem256;+test=backpressure +seed=1 +cases=tests/cases/mem256'
MEM256_EXTRA_RUNS ?=

# Both RTLs answer ID 0x4343_4503, so the ID read's data is compared too.
# The bench script's list adds glyph_workload, which the design files leave
# out.
mem256_compare_options = --design design_mem256.json --design design_rev3.json \
  --bench-script $(mem256_sources)/tb/run.sh $(if $(strip $(MEM256_EXTRA_RUNS)),--run '$(MEM256_EXTRA_RUNS)') \
  --monitor $(mem256_port_monitor) --index-monitor $(mem256_index_monitor) --compare-id --threads 2

.PHONY: mem256-compare-bench mem256-compare-bench-planted

# Run every bench run on both RTLs and compare beats, responses and index accesses
mem256-compare-bench: $(mem256_compare_sources)
	python3 scripts/compare_revisions.py $(mem256_compare_options) \
	  --build rev3 $(rev3_files) $(rev3_sources)/tb --build mem256 $(mem256_files) $(mem256_sources)/tb \
	  --out $(mem256_compare)

# Copy the derivative with one glyph index write a cycle late
# The target passes only when the comparison exits 1 with equal ports in
# every run, since this delay must be found by the index trace alone.
mem256-compare-bench-planted: $(mem256_compare_sources) $(mem256_planted_delay)
	rm -rf $(mem256_compare_planted)/src
	mkdir -p $(mem256_compare_planted)/src
	cp -r $(mem256_sources)/rtl $(mem256_compare_planted)/src/rtl
	patch -s -p4 -d $(mem256_compare_planted)/src < $(mem256_planted_delay)
	sed -i 's#^$(mem256_sources)/#$(mem256_compare_planted)/src/#' $(mem256_compare_planted)/src/rtl/files.f
	@python3 scripts/compare_revisions.py $(mem256_compare_options) \
	  --build rev3 $(rev3_files) $(rev3_sources)/tb --build mem256_planted $(mem256_compare_planted)/src/rtl/files.f \
	  $(mem256_sources)/tb --out $(mem256_compare_planted) | tee $(mem256_compare_planted)/compare.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q '^compare: ports differ in 0 runs, index accesses in [1-9]' \
	    $(mem256_compare_planted)/compare.log; then \
	  echo "mem256-compare-bench-planted: PASS, only the index accesses showed the planted delay"; \
	else \
	  echo "mem256-compare-bench-planted: FAIL, the comparison exited $$status, or a port differed"; exit 1; \
	fi

# Run the bench on a copy of the derivative whose bar lookup takes five cycles
# Every run must fail on the bar lookup assertion, which shows that it runs
# in the derivative's bench.
mem256_bench_planted = $(MEM256_BUILD)/bench_planted_lookup
mem256_planted_lookup = eco/rev3/faults/bar_lookup_fifth_cycle.patch

.PHONY: mem256-bench-planted-lookup
mem256-bench-planted-lookup: $(mem256_files) $(mem256_bench) $(mem256_planted_lookup)
	rm -rf $(mem256_bench_planted)
	mkdir -p $(mem256_bench_planted)/src
	cp -r $(mem256_sources)/rtl $(mem256_bench_planted)/src/rtl
	patch -s -p4 -d $(mem256_bench_planted)/src < $(mem256_planted_lookup)
	sed -i 's#^$(mem256_sources)/#$(mem256_bench_planted)/src/#' $(mem256_bench_planted)/src/rtl/files.f
	@RTL_FILES=$(mem256_bench_planted)/src/rtl/files.f BENCH_BUILD=$(mem256_bench_planted) THREADS=2 \
	  bash $(mem256_sources)/tb/run.sh verilator | tee $(mem256_bench_planted)/runs.log; \
	runs=$$(grep -c '^[a-z_]* *\(PASS\|FAIL\) ' $(mem256_bench_planted)/runs.log); \
	caught=$$(grep -c '^[a-z_]* *FAIL .*Assertion failed in cce_slice_tb.dut.u_bar_index.g_answer_check' \
	  $(mem256_bench_planted)/runs.log); \
	if [ "$$runs" -gt 0 ] && [ "$$caught" -eq "$$runs" ]; then \
	  echo "mem256-bench-planted-lookup: PASS, the bar lookup assertion failed all $$runs runs"; \
	else \
	  echo "mem256-bench-planted-lookup: FAIL, $$caught of $$runs runs failed on the bar lookup assertion"; exit 1; \
	fi

# Run the workload on copies of the derivative with one memory gate open
# under its test pin, with sign-off's macro models
# The gate of mutant 17 drives a 256x128 tile buffer macro and the short-bar
# gate a 256x256 one. Each copy must fail on the clock check of its own
# macro's model.
mem256_bench_planted_test_pin = $(MEM256_BUILD)/bench_planted_test_pin
mem256_planted_short_gate = eco/mem256/faults/short_gate_test_pin_inverted.patch
mem256_planted_test_pins = $(rev3_planted_gate):$(rev3_planted_wrapper) \
  $(mem256_planted_short_gate):u_bar_index.u_short_sram

.PHONY: mem256-bench-planted-test-pin
mem256-bench-planted-test-pin: $(mem256_files) $(mem256_bench) $(rev3_planted_gate) $(mem256_planted_short_gate)
	@status=0; \
	for pair in $(mem256_planted_test_pins); do \
	  fault=$${pair%%:*}; macro=cce_slice_tb.dut.$${pair#*:}.u_macro; \
	  copy=$(mem256_bench_planted_test_pin)/$$(basename $$fault .patch); \
	  echo "mem256-bench-planted-test-pin: $$fault"; \
	  $(call bench_with_macro_models,$(mem256_sources),$$copy); \
	  patch -s -p4 -d $$copy/src < $$fault || { status=1; continue; }; \
	  BENCH_BUILD=$$copy bash $$copy/src/tb/run.sh verilator workload; \
	  log=$$copy/verilator/workload.log; \
	  if grep -F -q "BENCH FAIL: $$macro: the macro clock rose at" $$log \
	      && grep -F -q "$$macro: macro clocked in a cycle that does not enable it" $$log; then \
	    echo "mem256-bench-planted-test-pin: the model of $$macro failed the workload"; \
	  else \
	    echo "mem256-bench-planted-test-pin: the workload did not fail on the model of $$macro"; \
	    grep -m 2 'BENCH FAIL\|%Error' $$log; status=1; \
	  fi; \
	done; \
	echo "mem256-bench-planted-test-pin: exit $$status"; exit $$status
