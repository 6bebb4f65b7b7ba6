# Revision 3 against revision 2, cycle by cycle at the ports

rev3_compare = $(REV3_BUILD)/compare
rev3_compare_planted = $(REV3_BUILD)/compare_planted
rev3_compare_monitor = eco/rev3/cce_port_trace.sv
rev3_planted_delay = eco/rev3/faults/compare_one_cycle_late.patch
rev3_compare_sources = $(rev2_files) $(rev2_bench) $(rev3_files) $(rev3_bench) $(rev3_compare_monitor) \
  scripts/compare_revisions.py design_rev3.json design_rev2.json

.PHONY: rev3-compare-bench rev3-compare-bench-planted

# Run every run of both revisions' lists on both revisions and compare beats and responses
rev3-compare-bench: $(rev3_compare_sources)
	python3 scripts/compare_revisions.py --design design_rev3.json --design design_rev2.json --monitor $(rev3_compare_monitor) \
	  --build rev2 $(rev2_files) $(rev2_sources)/tb --build rev3 $(rev3_files) $(rev3_sources)/tb \
	  --threads 4 --out $(rev3_compare)

# Copy revision 3 with one output a cycle late, which the comparison must reject
# Exit 1 is a difference found. Any other failure, a bench run's included,
# means that the delay was not compared, so the target fails then too.
rev3-compare-bench-planted: $(rev3_compare_sources) $(rev3_planted_delay)
	rm -rf $(rev3_compare_planted)/src
	mkdir -p $(rev3_compare_planted)/src
	cp -r $(rev3_sources)/rtl $(rev3_compare_planted)/src/rtl
	patch -s -p4 -d $(rev3_compare_planted)/src < $(rev3_planted_delay)
	sed -i 's#^$(rev3_sources)/#$(rev3_compare_planted)/src/#' $(rev3_compare_planted)/src/rtl/files.f
	@status=0; \
	python3 scripts/compare_revisions.py --design design_rev3.json --design design_rev2.json --monitor $(rev3_compare_monitor) \
	  --build rev2 $(rev2_files) $(rev2_sources)/tb --build rev3_planted $(rev3_compare_planted)/src/rtl/files.f \
	  $(rev3_sources)/tb --threads 4 --out $(rev3_compare_planted) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "rev3-compare-bench-planted: PASS, the comparison found the planted delay"; \
	else \
	  echo "rev3-compare-bench-planted: FAIL, the comparison exited $$status on the planted delay"; exit 1; \
	fi

# Run the bench on a copy of revision 3 with one memory gate open under its test pin
# Every run must fail, and on that gate's edge check, since the ports show
# nothing of an open gate.
rev3_bench_planted = $(REV3_BUILD)/bench_planted_gate
rev3_planted_gate = eco/rev3/faults/memory_gate_test_pin_inverted.patch
rev3_planted_wrapper = u_tile_buffer.g_buffer[1].g_bank[0].u_sram

.PHONY: rev3-bench-planted-gate
rev3-bench-planted-gate: $(rev3_files) $(rev3_bench) $(rev3_planted_gate)
	rm -rf $(rev3_bench_planted)
	mkdir -p $(rev3_bench_planted)/src
	cp -r $(rev3_sources)/rtl $(rev3_bench_planted)/src/rtl
	patch -s -p4 -d $(rev3_bench_planted)/src < $(rev3_planted_gate)
	sed -i 's#^$(rev3_sources)/#$(rev3_bench_planted)/src/#' $(rev3_bench_planted)/src/rtl/files.f
	@RTL_FILES=$(rev3_bench_planted)/src/rtl/files.f BENCH_BUILD=$(rev3_bench_planted) \
	  bash $(rev3_sources)/tb/run.sh verilator | tee $(rev3_bench_planted)/runs.log; \
	runs=$$(grep -c '^[a-z_]* *\(PASS\|FAIL\) ' $(rev3_bench_planted)/runs.log); \
	caught=$$(grep -F -c 'BENCH FAIL: cce_slice_tb.dut.$(rev3_planted_wrapper): the macro clock rose' \
	  $(rev3_bench_planted)/runs.log); \
	if [ "$$runs" -gt 0 ] && [ "$$caught" -eq "$$runs" ]; then \
	  echo "rev3-bench-planted-gate: PASS, the gate edge check failed all $$runs runs on $(rev3_planted_wrapper)"; \
	else \
	  echo "rev3-bench-planted-gate: FAIL, $$caught of $$runs runs failed on the gate edge check of $(rev3_planted_wrapper)"; exit 1; \
	fi

# Bench copies with sign-off's macro models
# $(call bench_with_macro_models,SOURCES,COPY) copies the patched RTL and
# bench to COPY/src, with the models of tb/macros in place of the plain ones
# of tb/models, so that run.sh checks the macro clock pins as sign-off does.
bench_with_macro_models = rm -rf $(2); \
  mkdir -p $(2)/src; \
  cp -r $(1)/rtl $(1)/tb $(2)/src/; \
  cp $(1)/tb/macros/*.sv $(2)/src/tb/models/; \
  sed -i "s\#^$(1)/\#$(2)/src/\#" $(2)/src/rtl/files.f

# Run the patched bench with sign-off's macro models, every run or those of REV3_MACRO_RUNS
rev3_macro_bench = $(REV3_BUILD)/bench_macros
REV3_MACRO_RUNS ?=

.PHONY: rev3-bench-macros
rev3-bench-macros: $(rev3_files) $(rev3_bench)
	@$(call bench_with_macro_models,$(rev3_sources),$(rev3_macro_bench))
	BENCH_BUILD=$(rev3_macro_bench) bash $(rev3_macro_bench)/src/tb/run.sh verilator $(REV3_MACRO_RUNS)

# Run the workload on a copy of revision 3 with the memory gate of mutant 17
# open under its test pin, with sign-off's macro models
# The run must fail on the clock check of that gate's macro model, which
# holds the gate to its enable while scan_en is 0. The gate edge check of
# the bench would only fail half a cycle later.
rev3_bench_planted_test_pin = $(REV3_BUILD)/bench_planted_test_pin
rev3_planted_macro = cce_slice_tb.dut.$(rev3_planted_wrapper).u_macro

.PHONY: rev3-bench-planted-test-pin
rev3-bench-planted-test-pin: $(rev3_files) $(rev3_bench) $(rev3_planted_gate)
	@$(call bench_with_macro_models,$(rev3_sources),$(rev3_bench_planted_test_pin))
	patch -s -p4 -d $(rev3_bench_planted_test_pin)/src < $(rev3_planted_gate)
	@BENCH_BUILD=$(rev3_bench_planted_test_pin) bash $(rev3_bench_planted_test_pin)/src/tb/run.sh verilator workload; \
	log=$(rev3_bench_planted_test_pin)/verilator/workload.log; \
	if grep -F -q 'BENCH FAIL: $(rev3_planted_macro): the macro clock rose at' $$log \
	    && grep -F -q '$(rev3_planted_macro): macro clocked in a cycle that does not enable it' $$log; then \
	  echo "rev3-bench-planted-test-pin: PASS, the model of $(rev3_planted_macro) failed the workload"; \
	else \
	  echo "rev3-bench-planted-test-pin: FAIL, the workload did not fail on the model of $(rev3_planted_macro)"; \
	  grep -m 2 'BENCH FAIL\|%Error' $$log; exit 1; \
	fi
