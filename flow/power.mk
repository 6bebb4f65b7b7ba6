# Power breakdown and memory enable duty

# Break down the power of a sign-off output folder, or compare it with an
# earlier one given as POWER_BEFORE
POWER_DIR ?= build/signoff/$(FLOW_TOP)-eco
POWER_BEFORE ?=

.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_DIR) $(if $(POWER_BEFORE),--before $(POWER_BEFORE))

# Measure each macro's enable duty and each clock gate's open share in the
# bench's workload run of the RTL
DUTY_BUILD ?= build/memory_duty
DUTY_RTL_FILES ?= rtl/files.f
DUTY_OPTIONS ?=

.PHONY: memory-duty
memory-duty:
	python3 scripts/memory_duty.py --build $(DUTY_BUILD) --rtl-files $(DUTY_RTL_FILES) $(DUTY_OPTIONS)
