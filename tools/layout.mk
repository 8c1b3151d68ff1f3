LAYOUT_THREADS ?= 4
LAYOUT_TOOL := /usr/local/bin/laypnr

# flow steps, run one at a time by the top Makefile
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_DIR)) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) \
	LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC))

# a Tcl script on a saved database, which only this tool reads
LAYOUT_SCRIPT = $(LAYOUT_TOOL) -no_init -threads $(LAYOUT_THREADS) -exit

LAYOUT_TOOL_VERSION = $(shell $(LAYOUT_TOOL) -version 2>&1 | head -1)

LAYOUT_EXTRACT_OPTIONS = -for_timing

# The set and reset arcs, which timing leaves out, would go into SDF without a value.
LAYOUT_SDF_OPTIONS = -compute_unused_arcs
