# Tool invocations for the flow

SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = laypnr
OPEN_LAYOUT_TOOL = openroad
EQUIVALENCE_TOOL = eqcheck

# Print the versions that a stage's stamp records
tool_versions = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version; $(OPEN_LAYOUT_TOOL) -version

# Name the tools' own lines that a stage prints as its progress
tool_progress = FLOW-04[0-2]|SLVT share|Verdict:|search is at work

# $(call synthesize,OUT_DIR,FILE_LIST,CONFIG)
synthesize = $(SYNTHESIS_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3)

# $(call lay_out,SCRIPT)
lay_out = $(LAYOUT_TOOL) -exit $(1)

# $(call open_layout,SCRIPT), for pictures, which the layout tool does not draw
open_layout = QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT_TOOL) -no_splash -exit $(1)

# $(call write_equivalence_job,WORK_DIR,NETLIST,STAGES_DIR,BUDGET_S,CLOCKS,CONSTANTS,REMOVED_PORTS)
write_equivalence_job = tclsh tools/equivalence.tcl -work $(1) -netlist $(2) -stages $(3) -budget $(4) \
  -clocks "$(5)" -constants "$(6)" -remove "$(7)"

# $(call write_reference,WORK_DIR,TOP,SOURCES,REMOVED_PORTS), after the job, which lists the libraries
write_reference = $(SYNTHESIS_TOOL) ref --top $(2) --threads 8 $$(sed 's/^/--lib /' $(1)/inputs/libraries.txt) \
  $(foreach port,$(4),--remove-port $(port)) --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(3)

# $(call check_equivalence,WORK_DIR,BUDGET_S), in the real folder of the job
# The timeout guards the budget of the job, should the checker overrun it.
check_equivalence = (cd $(1) && timeout $$(( $(2) + 60 )) $(EQUIVALENCE_TOOL) --config job.yaml)

# Name the tools, for the check of an installation
.PHONY: print-tools
print-tools:
	@echo $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(OPEN_LAYOUT_TOOL) $(EQUIVALENCE_TOOL)
