# Himachal-CCE

.DEFAULT_GOAL := help
SHELL := /bin/bash

.PHONY: help cases check-cases lint bench bench-simulator four-state signoff-function signoff-early signoff model ci

help:
	@echo "targets: cases check-cases lint bench bench-simulator model synth floorplan place picture"
	@echo "         check-floorplan equivalence signoff-function signoff-early signoff ci"
	@echo "         eco handoff grade grade-constraints check-makefiles (see README.rst for the checks)"

# Regenerate the test cases from the reference model
cases:
	python3 model/gen_cases.py

# Check that the committed cases equal what the model writes
# The cases of revision 2 in tests/cases/rev2 have their own check,
# check-rev2-cases.
check-cases:
	rm -rf build/cases_check
	python3 model/gen_cases.py build/cases_check
	diff -r -x README.rst -x rev2 -x mem256 tests/cases build/cases_check
	python3 model/cce_model.py --selftest

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module cce_slice tb/models/*.sv $$(cat rtl/files.f)

# Run the bench in Verilator and in the simulator
bench:
	bash tb/run.sh verilator

bench-simulator:
	bash tb/run.sh simulator

# Sign-off of the function and the placed layout's constraints
signoff-function:
	signoff run signoff/cce_slice.toml --only lock,design,bench,coverage,mutants

signoff-early: place
	signoff run signoff/cce_slice.toml --early build/cce_slice/place/cce_slice.def

# Rebuild the frozen layout, its ECO, the 1,188 MHz grade, the spare base,
# revision 2, revision 3, the compact design and the wide index memory
# derivative, sign all eight off and run the project's checks
# Every step runs, and the target fails if any did. SIGNOFF_FLAGS=--release
# holds the runs to the release bars.
SIGNOFF_FLAGS ?=
signoff_frozen_checks = check-floorplan check-routed check-route equivalence-routed scan-shift-routed four-state
signoff_eco_checks = check-port-constraints port-bench port-bench-released port-bench-planted-release \
  eco-check-routed eco-check-banned eco-compare-macros eco-check-route eco-equivalence eco-scan-shift
signoff_grade_checks = check-grade-constraints grade-check-floorplan grade-check-routed grade-check-route \
  grade-check-banned grade-compare-macros grade-equivalence grade-scan-shift
signoff_spare_checks = spare-check-routed spare-check spare-check-route spare-check-banned spare-compare-macros \
  spare-equivalence spare-scan-shift
signoff_rev2_checks = check-rev2-cases rev2-four-state rev2-check-routed rev2-check-route rev2-check-banned \
  rev2-compare-macros rev2-compare rev2-equivalence rev2-scan-shift
signoff_rev3_checks = rev3-four-state rev3-bench rev3-bench-macros rev3-bench-planted-gate rev3-bench-planted-test-pin \
  rev3-compare-bench rev3-compare-bench-planted rev3-check-floorplan \
  rev3-check-routed rev3-check-route rev3-spare-check rev3-check-banned rev3-compare-macros rev3-equivalence \
  rev3-scan-shift
signoff_compact_checks = compact-compare-sources compact-check-floorplan compact-check-floorplan-cross \
  compact-check-routed compact-check-route compact-spare-check compact-check-banned compact-equivalence \
  compact-scan-shift compact-four-state compact-four-state-planted

signoff_mem256_checks = check-mem256-constraints check-mem256-cases mem256-four-state mem256-bench \
  mem256-bench-cases mem256-faults mem256-compare-bench mem256-compare-bench-planted mem256-bench-planted-lookup \
  mem256-bench-planted-test-pin \
  mem256-check-floorplan mem256-check-floorplan-cross mem256-check-routed mem256-check-route mem256-spare-check \
  mem256-check-banned mem256-equivalence mem256-scan-shift mem256-four-state-netlist \
  mem256-four-state-netlist-planted

signoff: gds eco grade port-sources spare rev2 rev2-sources rev3 rev3-sources compact mem256
	@status=0; \
	signoff run signoff/cce_slice.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cce_slice_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cce_slice_1188.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cce_slice_spare.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cce_slice_rev2.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cce_slice_rev3.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cce_slice_compact.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cce_slice_mem256.toml $(SIGNOFF_FLAGS) || status=1; \
	for check in $(signoff_frozen_checks) $(signoff_eco_checks) $(signoff_grade_checks) \
	  $(signoff_spare_checks) $(signoff_rev2_checks) $(signoff_rev3_checks) $(signoff_compact_checks) $(signoff_mem256_checks); do \
	  echo "=== $$check"; \
	  $(MAKE) -s $$check || { status=1; echo "=== $$check: FAIL"; }; \
	done; \
	echo "signoff: exit $$status"; exit $$status

# Every variable that a rule's targets or prerequisites name is set before
# make reads the rule
# Make expands targets and prerequisites as it reads them, so a variable set
# in a later file is empty there and the prerequisite is silently dropped.
# The inner make reads every file and runs only help.
.PHONY: check-makefiles
check-makefiles:
	@mkdir -p build
	@$(MAKE) -s --no-print-directory --warn-undefined-variables -f $(firstword $(MAKEFILE_LIST)) help > /dev/null 2> build/check_makefiles.log \
	  || { cat build/check_makefiles.log; echo "check-makefiles: FAIL, make could not read the makefiles"; exit 1; }; \
	if grep 'warning: undefined variable' build/check_makefiles.log; then \
	  echo "check-makefiles: FAIL, the variables above are used before they are set"; exit 1; \
	fi; \
	echo "check-makefiles: PASS, no variable is used before it is set while make reads the makefiles"

# Protocol models, outside CI (Debian package rumur)
model:
	$(MAKE) -C model model

# Synthesis, floorplan and placement
include flow/flow.mk

# The released RTL with the register port held in a core reset
# The ECO, the spare base and revision 2 name its synthesis and constraints
# in their prerequisites, which make expands as it reads them, so it comes
# first.
include eco/port.mk

# Late kit update by ECO on the routed layout
include eco/eco.mk

# Spare cells on the ECO's route
include eco/spare.mk

# Revision 2 as a metal-only change on the spare base
include eco/rev2.mk

# The 1,188 MHz grade
include flow/grade.mk

# Revision 3, the low-power spin: sources, function and layout
include eco/rev3.mk
include eco/rev3_check.mk
include flow/rev3.mk

# Revision 3 in the compact outline
include flow/compact.mk
include flow/four_state_netlist.mk

# Wide index memories: revision 3 with the bar indexes on 256x256 macros
include eco/mem256.mk
include eco/mem256_check.mk
include flow/mem256.mk

# Power breakdown and memory enable duty
include flow/power.mk

# Hand-off views
include flow/handoff.mk

ci:
	bash .ci/run

# Shrink the routed layout picture for the documents
doc/layout.png: $(final_picture_product)
	convert $(final_picture_product) -resize 1000x $@

# Shrink the spare base picture for the documents
doc/layout_spare.png: $(spare_picture)
	convert $(spare_picture) -resize 1000x $@

# Control outputs after reset, in four states
four-state:
	bash scripts/four_state.sh
