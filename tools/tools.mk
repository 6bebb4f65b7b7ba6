# Tool invocations for the flow

SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = laypnr
OPEN_LAYOUT_TOOL = openroad

# Print the versions that a stage's stamp records
tool_versions = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version; $(OPEN_LAYOUT_TOOL) -version

# Name the tools' own lines that a stage prints as its progress
tool_progress = FLOW-04[0-2]|SLVT share

# $(call synthesize,OUT_DIR,FILE_LIST)
synthesize = $(SYNTHESIS_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2)

# $(call lay_out,SCRIPT)
lay_out = $(LAYOUT_TOOL) -exit $(1)

# $(call open_layout,SCRIPT), for pictures, which the layout tool does not draw
open_layout = QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT_TOOL) -no_splash -exit $(1)
