# The respin keeps release 1.0's floorplan, pad ring, power grid, clock plan, scan
# plan and repair settings, and changes only what its clock gates call for.
RESPIN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(RESPIN_DIR)/../config.mk

# netlist
LAYOUT_NETLIST ?= $(PROJECT_DIR)/build/respin/lp/synth/nelson_qm.v

# scan chains
# A chain's tail must also take its input from cleared flops alone.
export SCAN_TAIL_KNOWN_CONE = 1

# clock trees
# Release 1.0's tree settings, then power recovery. Behind the clock gates the
# leaves switch only when their registers load, and the always-running trunk
# above the gates takes most of the tree's power. A trunk without
# sg13g2_buf_16 took 56 more buffers and drew more (runs/lp-power.rst), so the
# buffer list stays release 1.0's.
export POST_CTS_TCL = $(RESPIN_DIR)/post_cts.tcl
