# The die keeps release 1.0's floorplan, pad ring, power grid, keep-out and scan
# plan, takes the 120 MHz grade's constraints and early SRAM clocks, and the
# respin's clock gates and power recovery.
DIE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DIE_DIR)/../config.mk

DIE_CONSTRAINTS := $(PROJECT_DIR)/constraints/grade_120

# netlist and constraints
LAYOUT_NETLIST ?= $(PROJECT_DIR)/build/respin/die/synth/nelson_qm.v
LAYOUT_SDC ?= $(DIE_CONSTRAINTS)/func.sdc
export TEST_MODE_SDCS = $(DIE_CONSTRAINTS)/shift.sdc $(DIE_CONSTRAINTS)/capture.sdc

# scan chains
# A gate with test_mode holds each scan_out pad low in operation, so a chain's
# tail no longer reaches a pin outside test mode.
export SCAN_OUT_GATE = 1

# clock trees
# The SRAM clock pins are held off the tree while it is built, and tapped from
# the trunk above the clock gates afterwards. Power recovery follows the repair.
export PRE_CTS_TCL = $(DIE_DIR)/cts.tcl
export POST_CTS_TCL = $(DIE_DIR)/post_cts.tcl
