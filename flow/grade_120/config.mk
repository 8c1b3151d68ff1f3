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
# The SRAM clock pins are held off the tree while it is built, and tapped higher in it afterwards.
export POST_CTS_TCL = $(GRADE_DIR)/post_cts.tcl

# scan chains
# A chain's tail must also take its input from cleared flops alone.
export SCAN_TAIL_KNOWN_CONE = 1
export PRE_CTS_TCL = $(GRADE_DIR)/cts.tcl
