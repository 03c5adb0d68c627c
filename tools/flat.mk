# Layout tool for the project's own layout and timing checks

TOOL_THREADS ?= 4

# An OpenROAD Tcl script run in the layout tool, which reads the flow's .odb files.
# Flat timing across both levels takes about 20 s a session in it.
LAYOUT_TOOL ?= laypnr
layout_script = $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -no_splash -exit $(1)

# the tool's error lines, which a check shows beside its own
layout_errors = ^(Error|\[ERROR)

# Extraction of a routed level that still has router shorts, which the layout tool
# otherwise refuses (RCX-0577)
ROUTED_EXTRACT_ARGS = -allow_connection_faults
