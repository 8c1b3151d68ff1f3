# The respin keeps release 1.0's floorplan, pad ring, power grid, clock plan, scan
# plan and repair settings, and changes only what its clock gates call for.
RESPIN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(RESPIN_DIR)/../config.mk

# netlist
LAYOUT_NETLIST ?= $(PROJECT_DIR)/build/respin/lp/synth/nelson_qm.v

# scan chains
# A chain's tail must also take its input from cleared flops alone.
export SCAN_TAIL_KNOWN_CONE = 1
