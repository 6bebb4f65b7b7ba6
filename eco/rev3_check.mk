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
