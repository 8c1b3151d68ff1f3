# The grade keeps release 1.0's floorplan, pad ring, power grid, clock plan and
# repair settings, and changes only what its period calls for.
GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../config.mk

GRADE_CONSTRAINTS := $(PROJECT_DIR)/constraints/grade_120

# netlist and constraints
LAYOUT_NETLIST ?= $(PROJECT_DIR)/build/grade/120/synth/nelson_qm.v
LAYOUT_SDC ?= $(GRADE_CONSTRAINTS)/func.sdc
export TEST_MODE_SDCS = $(GRADE_CONSTRAINTS)/shift.sdc $(GRADE_CONSTRAINTS)/capture.sdc

# clock trees
# The SRAM clock pins are tapped higher in the core_clk tree once it is built.
export POST_CTS_TCL = $(GRADE_DIR)/post_cts.tcl
