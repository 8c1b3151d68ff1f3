SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: ci bench-check signoff FORCE floorplan grid global-place place cts global-route route final final-def gds stage-timing route-picture placed-def placed-netlist ci-netlist early place-timing picture \
	ci-place ci-place-broken check-floorplan check-floorplan-broken clean-flow

# levels
# Release 1.0 is built from rtl/ by the whole flow. Each ECO level (ECO=NAME) starts from the final database of the
# level before it and is built by its own stage, flow/eco_NAME.tcl. Its source is a copy of the RTL and bench with
# the level's patches from eco/ applied in turn, or the source of an earlier level where it has no patch of its own.
# Its results stand under build/eco/NAME, laid out as release 1.0's under build/.
ECOS := watermarks spares pool_empty
ECO_START_watermarks := build/flow
ECO_START_spares := build/eco/watermarks/flow
ECO_START_pool_empty := build/eco/spares/flow
ECO_PATCHES_watermarks := eco/watermarks/watermarks.patch
ECO_PATCHES_pool_empty := eco/watermarks/watermarks.patch eco/pool_empty/pool_empty.patch
ECO_SOURCE_spares := watermarks
ECO ?=

# speed grades
# A grade (GRADE=NAME) is laid out afresh by the whole flow from its own synthesis. Its source is a copy of the RTL and
# bench with its patches applied in turn, and its constraints and flow settings stand in constraints/grade_NAME and
# flow/grade_NAME, which no other level reads. Its results stand under build/grade/NAME.
GRADES := 120
GRADE_PATCHES_120 := eco/watermarks/watermarks.patch eco/pool_empty/pool_empty.patch eco/grade_120/grade_120.patch
GRADE ?=

# respins
# A respin (RESPIN=NAME) is laid out afresh like a grade, at release 1.0's period. It reads release 1.0's constraints
# and flow scripts, except the flow settings and scripts in flow/NAME, which no other level reads. Its source is a
# copy of the RTL and bench with its patches applied in turn, and its results stand under build/respin/NAME.
RESPINS := lp die
RESPIN_PATCHES_lp := eco/watermarks/watermarks.patch eco/pool_empty/pool_empty.patch eco/lp/lp.patch
RESPIN_PATCHES_die := $(RESPIN_PATCHES_lp) eco/die/die.patch eco/die/list_link_bench.patch eco/die/list_link.patch
RESPIN_FILES_die := rtl/qm_clock_meter.sv
RESPIN ?=

# one die for both clocks
# The die (RESPIN=die) is laid out once, at the 120 MHz grade's period and constraints, and signed off twice on the
# same views: DIE_CLOCK=106 with release 1.0's constraints and its design file at 9.43 ns, DIE_CLOCK=120 with the
# grade's constraints and a design file at 8.33 ns. Each clock has its own checks and hand-off folder.
DIE_CLOCKS := 106 120
DIE_CLOCK ?= 120
FRESH := $(GRADE)$(RESPIN)

BASE_FLOW_DIR := build/flow
DESIGN_JSON := design.json
SIGNOFF_NAME := nelson_qm
LEVEL_DIR := build
CONSTRAINTS_DIR := constraints
FLOW_CONFIG := flow/config.mk
LEVEL_SETTINGS :=
flow_script = $(or $(if $(LEVEL_SETTINGS),$(wildcard $(LEVEL_SETTINGS)/$(1))),flow/$(1))
ROW_FILL_CELLS := $(shell awk '/^export ROW_FILL_CELLS/ {for (i = 4; i <= NF; i++) printf "%s ", $$i}' flow/config.mk)
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error unknown GRADE $(GRADE))
endif
ifneq ($(ECO),)
$(error ECO and GRADE are exclusive)
endif
SOURCE_DIR := build/grade/$(GRADE)
DESIGN_JSON := $(SOURCE_DIR)/design.json
SIGNOFF_NAME := nelson_qm_$(GRADE)
LEVEL_DIR := $(SOURCE_DIR)
SYNTH_DIR := $(SOURCE_DIR)/synth
SYNTH_FILES := $(addprefix $(SOURCE_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_DIR := $(SOURCE_DIR)/flow
CHECK_DIR := $(SOURCE_DIR)/checks
CONSTRAINTS_DIR := constraints/grade_$(GRADE)
FLOW_CONFIG := flow/grade_$(GRADE)/config.mk
LAYOUT_SDC := $(CONSTRAINTS_DIR)/func.sdc
SYNTH_SDC := $(CONSTRAINTS_DIR)/func.sdc
SOURCE_PATCHES := $(GRADE_PATCHES_$(GRADE))
LEVEL_SETTINGS := flow/grade_$(GRADE)
endif
ifneq ($(RESPIN),)
ifeq ($(filter $(RESPIN),$(RESPINS)),)
$(error unknown RESPIN $(RESPIN))
endif
ifneq ($(ECO)$(GRADE),)
$(error RESPIN, ECO and GRADE are exclusive)
endif
SOURCE_DIR := build/respin/$(RESPIN)
DESIGN_JSON := $(SOURCE_DIR)/design.json
SIGNOFF_NAME := nelson_qm_$(RESPIN)
LEVEL_DIR := $(SOURCE_DIR)
SYNTH_DIR := $(SOURCE_DIR)/synth
SYNTH_FILES := $(addprefix $(SOURCE_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	$(RESPIN_FILES_$(RESPIN)))
FLOW_DIR := $(SOURCE_DIR)/flow
CHECK_DIR := $(SOURCE_DIR)/checks
FLOW_CONFIG := flow/$(RESPIN)/config.mk
SOURCE_PATCHES := $(RESPIN_PATCHES_$(RESPIN))
LEVEL_SETTINGS := flow/$(RESPIN)
ifeq ($(RESPIN),die)
ifeq ($(filter $(DIE_CLOCK),$(DIE_CLOCKS)),)
$(error unknown DIE_CLOCK $(DIE_CLOCK))
endif
SIGNOFF_NAME := nelson_qm_lp$(DIE_CLOCK)
LAYOUT_CONSTRAINTS_DIR := constraints/grade_120
LAYOUT_SDC := $(LAYOUT_CONSTRAINTS_DIR)/func.sdc
SYNTH_SDC := $(LAYOUT_SDC)
CONSTRAINTS_DIR := $(if $(filter 120,$(DIE_CLOCK)),constraints/grade_120,constraints)
LEVEL_DESIGN := $(if $(filter 120,$(DIE_CLOCK)),$(SOURCE_DIR)/design_120.json,$(DESIGN_JSON))
CHECK_DIR := $(SOURCE_DIR)/checks_$(DIE_CLOCK)
HANDOFF_DIR := $(LEVEL_DIR)/handoff_$(DIE_CLOCK)
HANDOFF_WORK := $(LEVEL_DIR)/handoff_work_$(DIE_CLOCK)
PAD_OUT := $(LEVEL_DIR)/pad_margins_$(DIE_CLOCK)
ROUTE_PICTURE := doc/layout_die.png
endif
endif
ifneq ($(ECO),)
ifeq ($(filter $(ECO),$(ECOS)),)
$(error unknown ECO $(ECO))
endif
ECO_DIR := build/eco/$(ECO)
SOURCE_ECO := $(or $(ECO_SOURCE_$(ECO)),$(ECO))
SOURCE_DIR := build/eco/$(SOURCE_ECO)
DESIGN_JSON := $(SOURCE_DIR)/design.json
SIGNOFF_NAME := nelson_qm_$(ECO)
LEVEL_DIR := $(ECO_DIR)
SYNTH_DIR := $(SOURCE_DIR)/synth
SYNTH_FILES := $(addprefix $(SOURCE_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_DIR := $(ECO_DIR)/flow
CHECK_DIR := $(ECO_DIR)/checks
SOURCE_PATCHES := $(ECO_PATCHES_$(SOURCE_ECO))
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
LAYOUT_CONSTRAINTS_DIR ?= $(CONSTRAINTS_DIR)
LEVEL_DESIGN ?= $(DESIGN_JSON)

include tools/synth.mk
include tools/layout.mk
include tools/present.mk
include tools/sim.mk

FLOW_DIR ?= build/flow
FLOW_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/nelson_qm/base
FLOW_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/nelson_qm/base
STAMPS := $(FLOW_DIR)/stamps
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
ROUTE_THREADS ?= 8

# views for the project's own scripts
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_SIZES := 1024x16 1024x32 1024x64
export LAYOUT_LEFS := $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_VIEWS)/lef/bondpad_70x70.lef \
	$(foreach size,$(SRAM_SIZES),$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
export LAYOUT_LIBS := $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach size,$(SRAM_SIZES),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
export LAYOUT_FAST_LIBS := $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach size,$(SRAM_SIZES),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_fast_1p32V_m55C.lib)

# content stamps
# A stamp holds the hashes of a stage's inputs and of the stage before it, and is
# rewritten only when they differ, so a stage reruns on a change of content alone.
# The new hashes go to a file of the shell's own, because levels signed off side by
# side compare the stamps of the levels before them at the same time.
define write_stamp
	@mkdir -p $(@D); new=$@.new.$$$$; sha256sum $(1) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F) changed"; fi
endef

define write_def
	DB_IN=$(FLOW_RESULTS)/$(1).odb DEF_OUT=$(FLOW_RESULTS)/$(1).def \
	  $(LAYOUT_SCRIPT) flow/write_def.tcl > $(FLOW_LOGS)/$(1).def.log
endef

ifeq ($(ECO),)
$(STAMPS)/netlist.sha256: $(LAYOUT_NETLIST) FORCE
	$(call write_stamp,$(LAYOUT_NETLIST) $(sort $(LAYOUT_SDC) $(wildcard $(LAYOUT_CONSTRAINTS_DIR)/*.sdc)) $(sort $(FLOW_CONFIG) flow/config.mk) tools/layout.mk)

$(STAMPS)/floorplan.sha256: $(STAMPS)/netlist.sha256 FORCE
	$(call write_stamp,$< $(call flow_script,pad_ring.tcl) $(call flow_script,tracks.tcl) $(call flow_script,scan_swap.tcl))

$(STAMPS)/macros.sha256: $(STAMPS)/floorplan.sha256 FORCE
	$(call write_stamp,$< $(call flow_script,macro_place.tcl) $(call flow_script,rows.tcl))

$(STAMPS)/grid.sha256: $(STAMPS)/macros.sha256 FORCE
	$(call write_stamp,$< $(call flow_script,pdn.tcl) $(call flow_script,pad_straps.tcl) $(call flow_script,rail_straps.tcl))

$(STAMPS)/global_place.sha256: $(STAMPS)/grid.sha256 FORCE
	$(call write_stamp,$< $(call flow_script,scan_stitch.tcl))

$(STAMPS)/detail_place.sha256: $(STAMPS)/global_place.sha256 FORCE
	$(call write_stamp,$<)

$(STAMPS)/cts.sha256: $(STAMPS)/detail_place.sha256 FORCE
	$(call write_stamp,$< $(call flow_script,cts.tcl) $(call flow_script,post_cts.tcl) $(call flow_script,mode_hold.tcl))

$(STAMPS)/global_route.sha256: $(STAMPS)/cts.sha256 FORCE
	$(call write_stamp,$< $(call flow_script,global_route.tcl) $(call flow_script,post_global_route.tcl))

$(STAMPS)/detail_route.sha256: $(STAMPS)/global_route.sha256 FORCE
	$(call write_stamp,$<)

$(STAMPS)/final.sha256: $(STAMPS)/detail_route.sha256 FORCE
	$(call write_stamp,$< $(call flow_script,final.tcl) $(if $(LEVEL_SETTINGS),$(wildcard $(LEVEL_SETTINGS)/antenna_pins.txt)))

# netlist
$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/netlist.sha256
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(LAYOUT_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

# floorplan, pads and scan flops
$(FLOW_RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha256 | $(FLOW_RESULTS)/1_synth.odb
	$(LAYOUT_FLOW) do-2_1_floorplan
	$(call write_def,2_1_floorplan)

# macros, keep-out and rows
$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(STAMPS)/macros.sha256 | $(FLOW_RESULTS)/2_1_floorplan.odb
	$(LAYOUT_FLOW) do-2_2_floorplan_macro do-2_3_floorplan_tapcell

# power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/grid.sha256 | $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb
	$(LAYOUT_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call write_def,2_floorplan)

# global placement
$(FLOW_RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.sha256 | $(FLOW_RESULTS)/2_floorplan.odb
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_def,3_3_place_gp)

# detailed placement
$(FLOW_RESULTS)/3_place.odb: $(STAMPS)/detail_place.sha256 | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,3_place)

# clock trees, then repair at both corners and in the test modes
$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256 | $(FLOW_RESULTS)/3_place.odb
	$(LAYOUT_FLOW) do-4_1_cts do-4_cts
	$(call write_def,4_cts)

# global route, test-mode hold, antennas and fill cells
$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.sha256 | $(FLOW_RESULTS)/4_cts.odb
	$(LAYOUT_FLOW) do-5_1_grt
	$(call write_def,5_1_grt)

# detailed route
$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/detail_route.sha256 | $(FLOW_RESULTS)/5_1_grt.odb
	$(LAYOUT_FLOW) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,5_route)

# final database, DEF and netlist
# The stock final report is not run. Sign-off extracts the DEF itself, and the hand-off views are extracted from this
# database.
ifeq ($(FRESH),)
$(FLOW_RESULTS)/6_final.odb: $(STAMPS)/final.sha256 | $(FLOW_RESULTS)/5_route.odb
	DB_IN=$(FLOW_RESULTS)/5_route.odb DB_OUT=$@ DEF_OUT=$(FLOW_RESULTS)/6_final.def VERILOG_OUT=$(FLOW_RESULTS)/6_final.v \
	  $(LAYOUT_SCRIPT) flow/final.tcl > $(FLOW_LOGS)/6_final.log
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_final.sdc
else
# The routed database of a grade or a respin gets the spare groups of the plan by the spare stage, which writes the
# final database.
$(FLOW_RESULTS)/6_1_routed.odb: $(STAMPS)/final.sha256 | $(FLOW_RESULTS)/5_route.odb
	DB_IN=$(FLOW_RESULTS)/5_route.odb DB_OUT=$@ DEF_OUT=$(FLOW_RESULTS)/6_1_routed.def VERILOG_OUT=$(FLOW_RESULTS)/6_1_routed.v \
	  CORNER_LIBS="$(LAYOUT_LIBS)" PLATFORM_DIR=$(PLATFORM_VIEWS) ROUTE_THREADS=$(ROUTE_THREADS) ROW_FILL_CELLS="$(ROW_FILL_CELLS)" \
	  $(LAYOUT_SCRIPT) $(call flow_script,final.tcl) > $(FLOW_LOGS)/6_1_routed.log || { tail -20 $(FLOW_LOGS)/6_1_routed.log; exit 1; }

$(STAMPS)/spares.sha256: $(STAMPS)/final.sha256 FORCE
	$(call write_stamp,$< $(call flow_script,eco_spares.tcl))

$(FLOW_RESULTS)/6_final.odb: $(STAMPS)/spares.sha256 | $(FLOW_RESULTS)/6_1_routed.odb
	mkdir -p $(FLOW_DIR)/spares
	DB_IN=$(FLOW_RESULTS)/6_1_routed.odb SDC_IN=$(FLOW_RESULTS)/5_route.sdc CORNER_LIBS="$(LAYOUT_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_VIEWS) CHAINS_IN=$(FLOW_DIR)/scan_chains.txt CHAINS_OUT=$(FLOW_DIR)/spares/scan_chains.txt \
	  REPORT_OUT=$(FLOW_DIR)/spares/report.txt DRC_OUT=$(FLOW_DIR)/spares/drc.rpt ROUTE_THREADS=$(ROUTE_THREADS) \
	  ROW_FILL_CELLS="$(ROW_FILL_CELLS)" DB_OUT=$@ ROUTED_DEF_OUT=$(FLOW_RESULTS)/6_spares_routed.def \
	  DEF_OUT=$(FLOW_RESULTS)/6_final.def VERILOG_OUT=$(FLOW_RESULTS)/6_final.v \
	  $(LAYOUT_SCRIPT) $(call flow_script,eco_spares.tcl) > $(FLOW_LOGS)/6_spares.log || { tail -20 $(FLOW_LOGS)/6_spares.log; exit 1; }
	cmp -s $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/spares/scan_chains.txt
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_final.sdc
	grep -E "^(start|cells|groups)" $(FLOW_DIR)/spares/report.txt
endif
else
# ECO level
START_FLOW_DIR := $(ECO_START_$(ECO))
START_RESULTS := $(START_FLOW_DIR)/results/ihp-sg13g2/nelson_qm/base

.PHONY: eco-picture
# The picture shows the ECO's cells highlighted, without wires, over the area that holds them.
eco-picture: doc/layout_eco_$(ECO).png
doc/layout_eco_$(ECO).png: $(FLOW_DIR)/nelson_qm.final.def flow/eco_picture.tcl
	DEF_IN=$< REPORT_IN=$(FLOW_DIR)/eco_report.txt IMAGE_OUT=$(FLOW_DIR)/layout_eco_large.png IMAGE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/eco_picture.tcl > $(FLOW_LOGS)/eco_picture.log 2>&1
	convert $(FLOW_DIR)/layout_eco_large.png -resize 640x640 -colors 64 $@
# Each stage reads the start level's final database and writes the final database, DEF and netlist as release 1.0's
# final stage does, the scan chains, and a report of what it added, removed and joined.
ECO_STAGE_INPUTS = $(START_RESULTS)/6_final.odb $(START_RESULTS)/6_final.sdc $(START_FLOW_DIR)/scan_chains.txt \
	$(ECO_CELLS) flow/eco_$(ECO).tcl flow/global_route.tcl flow/config.mk tools/layout.mk
ECO_STAGE_ENV := DB_IN=$(START_RESULTS)/6_final.odb SDC_IN=$(START_RESULTS)/6_final.sdc CORNER_LIBS="$(LAYOUT_LIBS)" \
	PLATFORM_DIR=$(PLATFORM_VIEWS) CHAINS_IN=$(START_FLOW_DIR)/scan_chains.txt CHAINS_OUT=$(FLOW_DIR)/scan_chains.txt \
	REPORT_OUT=$(FLOW_DIR)/eco_report.txt DRC_OUT=$(FLOW_DIR)/eco_drc.rpt ROUTE_THREADS=$(ROUTE_THREADS) \
	ROW_FILL_CELLS="$(ROW_FILL_CELLS)" DB_OUT=$(FLOW_RESULTS)/6_final.odb \
	ROUTED_DEF_OUT=$(FLOW_RESULTS)/6_eco_routed.def DEF_OUT=$(FLOW_RESULTS)/6_final.def VERILOG_OUT=$(FLOW_RESULTS)/6_final.v

# The watermark patch's cells are the changed registers' cones, copied from the copy's synthesis.
ifeq ($(ECO),watermarks)
ECO_CELLS := $(ECO_DIR)/cells.tcl
ECO_REGISTERS := u_core/u_regs/free_low* u_core/u_regs/outstanding_high*
$(ECO_CELLS): $(SYNTH_NETLIST) flow/eco_cone.py
	python3 flow/eco_cone.py --netlist $(SYNTH_NETLIST) --liberty $(SYNTH_LIBS) \
	  --registers $(ECO_REGISTERS) --prefix eco_wm_ --out $@ | tee $(ECO_DIR)/cone.log
ECO_STAGE_ENV += CELLS_IN=$(ECO_CELLS)
endif

$(STAMPS)/eco.sha256: $(START_RESULTS)/6_final.odb $(filter $(ECO_DIR)/%,$(ECO_STAGE_INPUTS)) FORCE
	$(call write_stamp,$(ECO_STAGE_INPUTS))

$(FLOW_RESULTS)/6_final.odb: $(STAMPS)/eco.sha256
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	$(ECO_STAGE_ENV) $(LAYOUT_SCRIPT) flow/eco_$(ECO).tcl > $(FLOW_LOGS)/6_eco.log || { tail -20 $(FLOW_LOGS)/6_eco.log; exit 1; }
	cp $(START_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.sdc
	grep -E "^(start|patch|scan|chain|nets|cells|groups)" $(FLOW_DIR)/eco_report.txt

# the start level's database as the stage reads it
$(START_RESULTS)/6_final.odb: FORCE
	$(MAKE) --no-print-directory final ECO=$(filter-out build/flow,$(patsubst build/eco/%/flow,%,$(START_FLOW_DIR)))
endif

# patched source
# The copy of an ECO level or a grade is rebuilt whenever the released RTL, bench or a patch change.
.PHONY: eco-bench-check eco-source
ifneq ($(SOURCE_DIR),)
$(SOURCE_DIR)/stamps/source.sha256: FORCE
	$(call write_stamp,$(SOURCE_PATCHES) design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh)))

$(DESIGN_JSON): $(SOURCE_DIR)/stamps/source.sha256
	rm -rf $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(SOURCE_DIR)/design_*.json
	cp -r rtl tb $(SOURCE_DIR)/
	cp design.json $@
	for patch in $(SOURCE_PATCHES); do patch -d $(SOURCE_DIR) -p1 -s --no-backup-if-mismatch < $$patch; done
	for path in $@ $$(ls $(SOURCE_DIR)/design_*.json 2>/dev/null); do \
	  python3 -c 'import json, sys; folder, path = sys.argv[1:]; design = json.load(open(path)); \
	    design["files"] = [folder + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [folder + "/" + name for name in design["bench"]["files"]]; \
	    design["bench"]["inc"] = [folder + "/" + name for name in design["bench"]["inc"]]; \
	    json.dump(design, open(path, "w"), indent=2)' $(SOURCE_DIR) $$path; \
	done

$(SYNTH_DIR)/inputs.sha256: $(DESIGN_JSON)

ifneq ($(LEVEL_DESIGN),$(DESIGN_JSON))
$(LEVEL_DESIGN): $(DESIGN_JSON)
	test -f $@
endif

eco-bench-check: $(LEVEL_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench --out build/signoff/$(SIGNOFF_NAME).bench

eco-source: $(DESIGN_JSON)
endif

# routed DEF for sign-off
final-def: $(FLOW_DIR)/nelson_qm.final.def
$(FLOW_DIR)/nelson_qm.final.def: $(FLOW_RESULTS)/6_final.odb
	cp $(FLOW_RESULTS)/6_final.def $@

# GDS
# The merged layout gets the kit's seal ring at the die edge and the kit's TopMetal fill inside it. The kit's Metal1 to
# Metal5 fill leaves the logic band's windows under the density minimum, so those layers get fill sized to the gaps
# between the wires. The kit's Activ and GatPoly fill takes most of an hour at this die size, so those two are filled
# outside the cells by flow/activ_fill.py instead, as one pattern in which each GatPoly strip crosses Activ squares
# with the end cap of rule GFil.j.
# From release 1.1, and in every grade, the kit's TopMetal fill is taken out of the process-monitor keep-out before the Metal1 to Metal5
# fill, and the merged layout is checked for fill in the keep-out. Release 1.0 is built without either step, so that
# its GDS stays as it was released.
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
# The kit's cell library writes a fixed file name into the temporary folder while it loads, so the GDS steps of
# levels built side by side each get a folder of their own, or one can delete another's file.
KIT_TMP = $(abspath $(FLOW_DIR))/klayout_tmp
KIT_KLAYOUT = mkdir -p $(KIT_TMP) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout TMPDIR=$(KIT_TMP) \
	klayout -n sg13g2 -zz
DIE_SIDE := $(shell awk '/^export DIE_AREA/ {print $$6}' flow/config.mk)
keepout_step := $(if $(ECO)$(FRESH),yes)
TOPMETAL_GDS := $(FLOW_DIR)/nelson_qm.topmetal.gds
KEEPOUT_GDS := $(FLOW_DIR)/nelson_qm.keepout.gds
METAL_FILL_INPUT := $(if $(keepout_step),$(KEEPOUT_GDS),$(TOPMETAL_GDS))
gds: $(FLOW_DIR)/nelson_qm.gds
$(FLOW_DIR)/nelson_qm.gds: $(FLOW_RESULTS)/6_final.odb flow/metal_fill.py flow/activ_fill.py \
	$(if $(keepout_step),flow/topmetal_keepout.py scripts/keepout_fill_check.py)
	$(LAYOUT_FLOW) do-gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) \
	  -rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(FLOW_DIR)/nelson_qm.sealed.gds > $(FLOW_LOGS)/6_seal.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(TOPMETAL_GDS) -rd no_activ -rd no_metal \
	  $(FLOW_DIR)/nelson_qm.sealed.gds > $(FLOW_LOGS)/6_topmetal_fill.log 2>&1
	$(if $(keepout_step),python3 flow/topmetal_keepout.py $(TOPMETAL_GDS) $(KEEPOUT_GDS) $(FLOW_RESULTS)/6_final.def \
	  > $(FLOW_LOGS)/6_topmetal_keepout.log)
	python3 flow/metal_fill.py $(METAL_FILL_INPUT) $(FLOW_DIR)/nelson_qm.metal.gds \
	  $(FLOW_RESULTS)/6_final.def $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef > $(FLOW_LOGS)/6_metal_fill.log
	python3 flow/activ_fill.py $(FLOW_DIR)/nelson_qm.metal.gds $@ $(FLOW_RESULTS)/6_final.def > $(FLOW_LOGS)/6_activ_fill.log
	$(if $(keepout_step),python3 scripts/keepout_fill_check.py $@ $(FLOW_RESULTS)/6_final.def \
	  > $(FLOW_LOGS)/6_keepout_check.log)

# hand-off views
# The final database gives the chip's abstract, its netlist with the pad cells, and parasitics and a timing model at
# each of sign-off's corners. The sealed GDS and every mode's constraints join them, so that the folder stands alone.
# Each view is rebuilt when the content of its inputs changes.
.PHONY: handoff handoff-check handoff-check-broken pads
HANDOFF_DIR ?= $(LEVEL_DIR)/handoff
HANDOFF_WORK ?= $(LEVEL_DIR)/handoff_work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func bist shift capture
FINAL_DB := $(FLOW_RESULTS)/6_final.odb
TECH_LEF := $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef
RCX_RULES := $(PLATFORM_VIEWS)/rcx_patterns.rules
LAYOUT_TYP_LIBS := $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach size,$(SRAM_SIZES),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
corner_libs = $(if $(filter slow%,$(1)),$(LAYOUT_LIBS),\
	$(if $(filter fast%,$(1)),$(LAYOUT_FAST_LIBS),$(LAYOUT_TYP_LIBS)))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/nelson_qm_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/nelson_qm_$(corner).lib)
HANDOFF_MODEL_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STAMPS)/model_$(corner).sha256)
HANDOFF_SDCS := $(patsubst $(CONSTRAINTS_DIR)/%,$(HANDOFF_DIR)/constraints/%,$(wildcard $(CONSTRAINTS_DIR)/*.sdc))
handoff: $(HANDOFF_DIR)/nelson_qm.gds $(HANDOFF_DIR)/nelson_qm.lef $(HANDOFF_DIR)/nelson_qm.v $(HANDOFF_SPEFS) \
	$(HANDOFF_MODELS) $(HANDOFF_SDCS)

$(HANDOFF_STAMPS)/gds.sha256: $(FLOW_DIR)/nelson_qm.gds FORCE
	$(call write_stamp,$(FLOW_DIR)/nelson_qm.gds)

$(HANDOFF_DIR)/nelson_qm.gds: $(HANDOFF_STAMPS)/gds.sha256
	mkdir -p $(@D)
	cp $(FLOW_DIR)/nelson_qm.gds $@

$(HANDOFF_STAMPS)/abstract.sha256: $(FINAL_DB) FORCE
	$(call write_stamp,$(FINAL_DB) $(LAYOUT_LEFS) flow/handoff_abstract.tcl)

$(HANDOFF_DIR)/nelson_qm.lef: $(HANDOFF_STAMPS)/abstract.sha256
	mkdir -p $(@D)
	DB_IN=$(FINAL_DB) LEF_OUT=$@ $(LAYOUT_SCRIPT) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log

$(HANDOFF_STAMPS)/netlist.sha256: $(FINAL_DB) FORCE
	$(call write_stamp,$(FINAL_DB) $(LAYOUT_LEFS) $(LAYOUT_LIBS) flow/handoff_netlist.tcl)

$(HANDOFF_DIR)/nelson_qm.v: $(HANDOFF_STAMPS)/netlist.sha256
	mkdir -p $(@D)
	DB_IN=$(FINAL_DB) VERILOG_OUT=$@ $(LAYOUT_SCRIPT) flow/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log

# Parasitics are extracted by OpenROAD from the signed-off DEF, with sign-off's rules and settings. The layout tool's
# own extraction gave 2.4% more capacitance over the chip and missed the read-back on a long path (runs/handoff-spef.rst).
EXTRACT_SCRIPT = openroad -no_splash -no_init -threads $(LAYOUT_THREADS) -exit
$(HANDOFF_STAMPS)/spef.sha256: $(FLOW_DIR)/nelson_qm.final.def FORCE
	$(call write_stamp,$(FLOW_DIR)/nelson_qm.final.def $(LAYOUT_LEFS) $(RCX_RULES) flow/handoff_spef.tcl)

$(HANDOFF_SPEFS) &: $(HANDOFF_STAMPS)/spef.sha256
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	DEF_IN=$(FLOW_DIR)/nelson_qm.final.def RCX_RULES=$(RCX_RULES) \
	  SPEF_OUT="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/nelson_qm_$(corner).spef $(firstword $(subst _, ,$(corner))))" \
	  $(EXTRACT_SCRIPT) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log

$(HANDOFF_MODEL_STAMPS): $(HANDOFF_STAMPS)/model_%.sha256: $(HANDOFF_STAMPS)/spef.sha256 FORCE
	$(call write_stamp,$< $(FINAL_DB) $(LAYOUT_LEFS) $(call corner_libs,$*) $(wildcard $(CONSTRAINTS_DIR)/*.sdc) \
	  flow/handoff_model.tcl)

# The model is timed in func, from a copy of the constraints without set_driving_cell.
$(HANDOFF_MODELS): $(HANDOFF_DIR)/nelson_qm_%.lib: $(HANDOFF_STAMPS)/model_%.sha256 | $(HANDOFF_SPEFS)
	rm -rf $(HANDOFF_WORK)/model_$*
	mkdir -p $(HANDOFF_WORK)/model_$*
	cp $(CONSTRAINTS_DIR)/*.sdc $(HANDOFF_WORK)/model_$*
	sed -i '/^\s*set_driving_cell/d' $(HANDOFF_WORK)/model_$*/*.sdc
	! grep -n set_driving_cell $(HANDOFF_WORK)/model_$*/*.sdc
	DB_IN=$(FINAL_DB) CORNER_LIBS="$(call corner_libs,$*)" SPEF_IN=$(HANDOFF_DIR)/nelson_qm_$*.spef \
	  MODE_SDC=$(HANDOFF_WORK)/model_$*/func.sdc LIB_NAME=nelson_qm_$* LIB_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log

# pad list
pads: $(FINAL_DB)
	mkdir -p $(HANDOFF_WORK)
	DB_IN=$(FINAL_DB) PADS_OUT=doc/pads.rst $(LAYOUT_SCRIPT) flow/pad_list.tcl > $(HANDOFF_WORK)/pad_list.log

# constraints as sign-off reads them, each mode's file beside those that it sources
$(HANDOFF_SDCS): $(HANDOFF_DIR)/constraints/%: $(CONSTRAINTS_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# read-back
# The netlist with each corner's parasitics and each mode's constraints must time within 25 ps of sign-off's setup and
# hold slack, the abstract and the models must load in fresh sessions, and the GDS must be the merged layout. A whole
# sign-off run newer than the DEF gives the reference figures, or else a run of the slack check alone. The netlist is
# timed by OpenSTA with parasitics from the same extraction as sign-off's, so a figure outside the tolerance points to
# a wrong or mismatched view.
HANDOFF_TOLERANCE_NS := 0.025
HANDOFF_TIMER = sta -no_splash -no_init -threads $(LAYOUT_THREADS) -exit
HANDOFF_SLACK := build/signoff/$(SIGNOFF_NAME).handoff_slack
WHOLE_REPORT := build/signoff/$(SIGNOFF_NAME)/report.json
HANDOFF_REFERENCE = $(if $(shell test $(WHOLE_REPORT) -nt $(FLOW_DIR)/nelson_qm.final.def && echo newer),\
	$(WHOLE_REPORT),$(HANDOFF_SLACK)/report.json)
HANDOFF_CHECK = python3 scripts/handoff_check.py --layout-script "$(LAYOUT_SCRIPT)" --timer "$(HANDOFF_TIMER)" \
	--signoff $(HANDOFF_REFERENCE) --def $(FLOW_DIR)/nelson_qm.final.def --final-def $(FLOW_RESULTS)/6_final.def \
	--gds $(FLOW_DIR)/nelson_qm.gds --tech-lef $(TECH_LEF) --die-side $(DIE_SIDE) --modes $(HANDOFF_MODES) \
	--tolerance-ns $(HANDOFF_TOLERANCE_NS) \
	$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)="$(call corner_libs,$(corner))")

$(HANDOFF_SLACK)/report.json: $(FLOW_DIR)/nelson_qm.final.def $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
	mkdir -p $(HANDOFF_WORK)
	signoff run $(SIGNOFF_CONFIG) -j $(LAYOUT_THREADS) --only slack --out $(HANDOFF_SLACK) \
	  > $(HANDOFF_WORK)/signoff_slack.log 2>&1 || true
	tail -3 $(HANDOFF_WORK)/signoff_slack.log
	test -f $@

handoff-check: handoff $(HANDOFF_REFERENCE)
	$(HANDOFF_CHECK) --views $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check 2>&1 | tee $(HANDOFF_WORK)/check.log

# The broken case cuts the abstract, the typical model and the fast parasitics short, drops the fast model, gives the
# slow corner the fast parasitics and func the shift constraints, and the check must fail on each.
BROKEN_VIEWS := $(HANDOFF_WORK)/broken
handoff-check-broken: handoff $(HANDOFF_REFERENCE)
	rm -rf $(BROKEN_VIEWS)
	mkdir -p $(BROKEN_VIEWS)
	for view in nelson_qm.gds nelson_qm.v nelson_qm_slow_1p08V_125C.lib nelson_qm_typ_1p20V_25C.spef; do \
	  ln -s $(CURDIR)/$(HANDOFF_DIR)/$$view $(BROKEN_VIEWS)/$$view; done
	ln -s $(CURDIR)/$(HANDOFF_DIR)/nelson_qm_fast_1p32V_m40C.spef $(BROKEN_VIEWS)/nelson_qm_slow_1p08V_125C.spef
	cp -r $(HANDOFF_DIR)/constraints $(BROKEN_VIEWS)
	cp $(HANDOFF_DIR)/constraints/shift.sdc $(BROKEN_VIEWS)/constraints/func.sdc
	for view in nelson_qm.lef nelson_qm_typ_1p20V_25C.lib nelson_qm_fast_1p32V_m40C.spef; do \
	  head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/$$view) / 2 )) $(HANDOFF_DIR)/$$view > $(BROKEN_VIEWS)/$$view; done
	if $(HANDOFF_CHECK) --views $(BROKEN_VIEWS) --work $(HANDOFF_WORK)/check_broken 2>&1 \
	  | tee $(HANDOFF_WORK)/check_broken.log; then \
	  echo "handoff_check passed broken views"; exit 1; fi
	for fault in "missing view $(BROKEN_VIEWS)/nelson_qm_fast_1p32V_m40C.lib" "abstract: the view does not load" \
	  "model typ_1p20V_25C: the view does not load" "timing shift fast_1p32V_m40C: a view does not load" \
	  "setup shift slow_1p08V_125C: " "setup func typ_1p20V_25C: "; do \
	  grep -qF "$$fault" $(HANDOFF_WORK)/check_broken.log || { echo "missed: $$fault"; exit 1; }; \
	done

# pad timing margins
# Each corner is timed in func in a session of its own, because with both corners loaded the forwarded dep_clk takes
# its latency from the other corner. The timer reads the netlist with its antenna diodes, as sign-off reads the
# layout, and gives sign-off's slack at the ports. With PAD_DB set, the layout tool's shell reads the database
# instead. Its credit for the common clock path differs where a rising edge launches and a falling edge captures,
# so the departure bus reads up to 60 ps lower there.
.PHONY: pad-margins pad-margins-broken
PAD_DB ?=
PAD_NETLIST ?= $(HANDOFF_DIR)/nelson_qm.v
PAD_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)/parasitics
PAD_OUT ?= $(LEVEL_DIR)/pad_margins
PAD_CORNERS := slow_1p08V_125C fast_1p32V_m40C
PAD_DESIGN := $(or $(PAD_DB),$(PAD_NETLIST))
PAD_TIMER = $(if $(PAD_DB),$(LAYOUT_SCRIPT),sta -no_splash -no_init -threads $(LAYOUT_THREADS) -exit)
PAD_REPORTS := $(foreach corner,$(PAD_CORNERS),$(PAD_OUT)/pad_margins_$(corner).rpt)
pad-margins: $(PAD_REPORTS)

$(PAD_REPORTS): $(PAD_OUT)/pad_margins_%.rpt: $(PAD_DESIGN) $(PAD_PARASITICS)/%.spef flow/pad_margins.tcl \
	$(wildcard $(CONSTRAINTS_DIR)/*.sdc)
	mkdir -p $(@D)
	DB_IN=$(PAD_DB) NETLIST_IN=$(PAD_NETLIST) CORNER_LIBS="$(call corner_libs,$*)" SPEF_IN=$(PAD_PARASITICS)/$*.spef \
	  MODE_SDC=$(CONSTRAINTS_DIR)/func.sdc $(PAD_TIMER) flow/pad_margins.tcl > $(@:.rpt=.log) 2>&1 \
	  || { grep "^pad margins:" $(@:.rpt=.log) || tail -5 $(@:.rpt=.log); exit 1; }
	mv $(@:.rpt=.log) $@
	sed -n '/^pad margins in/,/^$$/p' $@

# The broken case drops the output delays of the departure bus and the hold budget of spi_miso, and cuts the paths
# of one arrival bit, and the script must fail on each.
PAD_BROKEN := $(PAD_OUT)/broken
pad-margins-broken: $(PAD_DESIGN) $(PAD_PARASITICS)/slow_1p08V_125C.spef flow/pad_margins.tcl
	rm -rf $(PAD_BROKEN)
	mkdir -p $(PAD_BROKEN)
	cp $(CONSTRAINTS_DIR)/*.sdc $(PAD_BROKEN)
	sed -i -e '/set_output_delay.*dep_data/d' -e '/set_output_delay.*-min.*spi_miso/d' $(PAD_BROKEN)/ports_mission.sdc
	echo 'set_false_path -from [get_ports {arr_data[7]}]' >> $(PAD_BROKEN)/func.sdc
	if DB_IN=$(PAD_DB) NETLIST_IN=$(PAD_NETLIST) CORNER_LIBS="$(call corner_libs,slow_1p08V_125C)" \
	  SPEF_IN=$(PAD_PARASITICS)/slow_1p08V_125C.spef MODE_SDC=$(PAD_BROKEN)/func.sdc \
	  $(PAD_TIMER) flow/pad_margins.tcl > $(PAD_BROKEN)/pad_margins.log 2>&1; then \
	  echo "pad_margins passed broken constraints"; exit 1; fi
	for fault in "departure: dep_data[0] has no setup path" "departure: dep_data[15] has no hold path" \
	  "spi_miso: spi_miso has no hold path" "arrival: arr_data[7] has no setup path" \
	  "arrival: arr_data[7] has no hold path"; do \
	  grep -qF "$$fault" $(PAD_BROKEN)/pad_margins.log || { echo "missed: $$fault"; exit 1; }; \
	done

floorplan: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb
grid: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

# placed design for the early sign-off run
placed-def: $(FLOW_DIR)/nelson_qm.placed.def
$(FLOW_DIR)/nelson_qm.placed.def: $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_RESULTS)/3_place.def $@

# netlists with the scan flops, for the equivalence check
placed-netlist: $(FLOW_DIR)/nelson_qm.placed.v
$(FLOW_DIR)/nelson_qm.placed.v: $(FLOW_RESULTS)/3_place.odb
	DB_IN=$< VERILOG_OUT=$@ $(LAYOUT_SCRIPT) flow/write_netlist.tcl > $(FLOW_LOGS)/placed_netlist.log

ci-netlist: $(FLOW_DIR)/nelson_qm.global_place.v
$(FLOW_DIR)/nelson_qm.global_place.v: $(FLOW_RESULTS)/3_3_place_gp.odb
	DB_IN=$< VERILOG_OUT=$@ $(LAYOUT_SCRIPT) flow/write_netlist.tcl > $(FLOW_LOGS)/global_place_netlist.log

early: $(FLOW_DIR)/nelson_qm.placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(LAYOUT_THREADS) --early $< --out build/signoff/$(SIGNOFF_NAME).early

# placed timing, slow corner for setup and fast for hold
place-timing: $(FLOW_DIR)/place_timing.rpt
$(FLOW_DIR)/place_timing.rpt: $(FLOW_RESULTS)/3_place.odb
	DB_IN=$(FLOW_RESULTS)/3_place.odb SDC_IN=$(FLOW_RESULTS)/3_place.sdc \
	  $(LAYOUT_SCRIPT) flow/report_timing.tcl > $@
	grep -A1 -E "^(worst slack|tns)" $@ || grep -E "slack|tns" $@ | head -4

# timing of a saved stage, one corner and one mode a session
# The final stage is timed on the hand-off SPEF files of the slow and fast corners, which OpenROAD extracts as sign-off
# does. The routed stages before it have no such file and keep the layout tool's own extraction, which gives about
# 2.4% more capacitance than sign-off's and leaves it unscaled at both corners.
STAGE ?= 6_final
ENDPOINT_COUNT ?= 0
STAGE_PARASITICS = $(if $(filter 5_1_%,$(STAGE)),global_routing,$(if $(filter 5_% 6_%,$(STAGE)),extracted,placement))
STAGE_SPEF_slow = $(if $(filter 6_final,$(STAGE)),$(HANDOFF_DIR)/nelson_qm_slow_1p08V_125C.spef)
STAGE_SPEF_fast = $(if $(filter 6_final,$(STAGE)),$(HANDOFF_DIR)/nelson_qm_fast_1p32V_m40C.spef)
stage-timing: $(FLOW_RESULTS)/$(STAGE).odb $(STAGE_SPEF_slow) $(STAGE_SPEF_fast)
	for corner in slow fast; do for mode in func shift capture; do \
	  libs=$$([ $$corner = slow ] && echo "$(LAYOUT_LIBS)" || echo "$(LAYOUT_FAST_LIBS)"); \
	  spef=$$([ $$corner = slow ] && echo "$(STAGE_SPEF_slow)" || echo "$(STAGE_SPEF_fast)"); \
	  report=$(FLOW_DIR)/timing_$(STAGE)_$${mode}_$$corner.rpt; \
	  DB_IN=$< CORNER_LIBS="$$libs" PARASITICS=$(STAGE_PARASITICS) SPEF_IN="$$spef" ENDPOINT_COUNT=$(ENDPOINT_COUNT) \
	    MODE_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/$$mode.sdc EXTRACT_OPTIONS="$(LAYOUT_EXTRACT_OPTIONS)" \
	    $(LAYOUT_SCRIPT) flow/stage_timing.tcl > $$report 2>&1; \
	  echo "$(STAGE) $$mode $$corner:" $$(grep -E "^(worst slack|tns)" $$report); \
	done; done

# clock trees of a saved stage, one corner and one mode a session
# A globally routed stage has no wires to extract, so its guides give the estimate.
.PHONY: clock-report
CLOCK_PARASITICS = $(if $(filter 5_1_%,$(STAGE)),global_routing,$(STAGE_PARASITICS))
clock-report: $(FLOW_RESULTS)/$(STAGE).odb
	for corner in slow fast; do for mode in func bist shift capture; do \
	  libs=$$([ $$corner = slow ] && echo "$(LAYOUT_LIBS)" || echo "$(LAYOUT_FAST_LIBS)"); \
	  report=$(FLOW_DIR)/clock_$(STAGE)_$${mode}_$$corner.rpt; \
	  DB_IN=$< CORNER_LIBS="$$libs" PARASITICS=$(CLOCK_PARASITICS) MODE_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/$$mode.sdc \
	    EXTRACT_OPTIONS="$(LAYOUT_EXTRACT_OPTIONS)" $(LAYOUT_SCRIPT) flow/clock_report.tcl > $$report 2>&1 || { tail -5 $$report; exit 1; }; \
	  echo "$(STAGE) $$mode $$corner:"; grep -E "^clock |^  (registers|inverted|clock gates|SRAM)" $$report; \
	done; done

picture: $(FLOW_DIR)/layout_placed.png
# Cells under a pixel are not drawn, so the picture is drawn large and shrunk.
$(FLOW_DIR)/layout_placed.png: $(FLOW_RESULTS)/3_place.odb
	DEF_IN=$(FLOW_RESULTS)/3_place.def IMAGE_OUT=$(FLOW_DIR)/layout_placed_large.png IMAGE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	convert $(FLOW_DIR)/layout_placed_large.png -resize 640x640 -colors 64 $@

ROUTE_PICTURE := doc/layout$(if $(GRADE),_grade_$(GRADE))$(if $(RESPIN),_$(RESPIN)).png
route-picture: $(ROUTE_PICTURE)
$(ROUTE_PICTURE): $(FLOW_DIR)/nelson_qm.final.def
	DEF_IN=$< IMAGE_OUT=$(FLOW_DIR)/layout_routed_large.png IMAGE_WIDTH=2000 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_LOGS)/route_picture.log 2>&1
	convert $(FLOW_DIR)/layout_routed_large.png -resize 640x640 -colors 64 $@

# checks
# The flow through global placement must leave every endpoint constrained, every
# constraint matched, every macro legal and every supply pin connected.
ci-place: $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_DB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_STAGE=grid \
	  $(LAYOUT_SCRIPT) scripts/ci_place.tcl 2>&1 | tee $(FLOW_LOGS)/ci_grid.log
	CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_STAGE=place CHECK_SDC=$(FLOW_RESULTS)/2_floorplan.sdc \
	  CHECK_LOGS="$$(ls $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_*.log $(FLOW_LOGS)/3_[123]_*.log)" \
	  $(LAYOUT_SCRIPT) scripts/ci_place.tcl 2>&1 | tee $(FLOW_LOGS)/ci_place.log

# The broken case moves a macro off the grid onto another, opens a supply pin,
# frees an output and adds a log with unmatched constraints.
ci-place-broken: $(FLOW_RESULTS)/3_3_place_gp.odb
	if CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_STAGE=place CHECK_SDC=$(FLOW_RESULTS)/2_floorplan.sdc \
	  CHECK_LOGS=tests/cases/ci_place_unmatched.log CHECK_PATCH=tests/cases/ci_place_broken.tcl \
	  $(LAYOUT_SCRIPT) scripts/ci_place.tcl > $(FLOW_LOGS)/ci_place_broken.log 2>&1; then \
	  echo "ci_place passed a broken placement"; exit 1; fi
	for fault in "unconstrained: spi_miso" "lies off the manufacturing grid" "overlap" "supply pins on no net" "STA-0366" "STA-0471"; do \
	  grep -F "$$fault" $(FLOW_LOGS)/ci_place_broken.log || { echo "missed: $$fault"; exit 1; }; \
	done

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

# The broken case moves macros, pads and a cell, breaks every scan chain and enforces the utilization window, and the
# check must fail on each.
check-floorplan-broken: $(FLOW_RESULTS)/3_place.odb
	if CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_CONFIG=flow/config.mk CHECK_PATCH=tests/cases/floorplan_broken.tcl \
	  CHECK_UTILIZATION_WINDOW=$(UTILIZATION_WINDOW) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_broken.log 2>&1; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; fi
	for fault in "u_rm/u_mem has its pins on edge E" "pads on side W are" "instances in the keep-out" \
	  "signal wire segments in the keep-out" "points from 53.0%" "chain 0 ends on the synchronizer first stage" \
	  "after 700 flops has 0 scan loads" "follows a rising-edge flop without a lockup latch" \
	  "chain 2: the link into" "differ by more than 5%"; do \
	  grep -F "$$fault" $(FLOW_LOGS)/check_floorplan_broken.log || { echo "missed: $$fault"; exit 1; }; \
	done
# A respin's upper bound alone, set 10 points below the target, must fail too.
	if CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_CONFIG=flow/config.mk CHECK_UTILIZATION_WINDOW=-10 CHECK_UTILIZATION_UPPER=1 \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_broken_upper.log 2>&1; then \
	  echo "check_floorplan passed a utilization above its upper bound"; exit 1; fi
	grep -E "utilization [0-9.]+% is above 43.0%" $(FLOW_LOGS)/check_floorplan_broken_upper.log

# On the die, a scan_out gate whose other input is not test_mode's pad net must end its chain's trace.
.PHONY: check-floorplan-gate-broken
check-floorplan-gate-broken: $(FLOW_RESULTS)/3_place.odb
	if CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_CONFIG=flow/config.mk CHECK_PATCH=tests/cases/floorplan_gate_broken.tcl \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_gate_broken.log 2>&1; then \
	  echo "check_floorplan passed a scan_out gate without test_mode"; exit 1; fi
	grep -E "^FAIL: chain 1: net .* has 0 scan loads$$" $(FLOW_LOGS)/check_floorplan_gate_broken.log
	grep -x "check_floorplan: 1 failures" $(FLOW_LOGS)/check_floorplan_gate_broken.log

# copies of release 1.0's constraints
# The grade's mode files source their neighbours from their own folder, so six of its files are byte copies of release
# 1.0's (constraints/grade_120/README.rst). Each listed copy must equal its original. The broken case compares a copy
# with one changed line, and must fail.
.PHONY: constraints-copies constraints-copies-broken
CONSTRAINT_COPIES := bist capture clocks_test environment func shift
COPIES_ROOT ?= .
constraints-copies:
	status=0; \
	for name in $(CONSTRAINT_COPIES); do \
	  cmp $(COPIES_ROOT)/constraints/$$name.sdc $(COPIES_ROOT)/constraints/grade_120/$$name.sdc \
	    || { echo "constraints/grade_120/$$name.sdc differs from release 1.0's"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "constraints-copies: $(words $(CONSTRAINT_COPIES)) copies equal release 1.0's"; exit $$status

constraints-copies-broken:
	mkdir -p build/checks/constraints_copies/constraints/grade_120
	cp constraints/*.sdc build/checks/constraints_copies/constraints/
	cp constraints/grade_120/*.sdc build/checks/constraints_copies/constraints/grade_120/
	sed -i 's/set_case_analysis 0/set_case_analysis 1/' build/checks/constraints_copies/constraints/grade_120/func.sdc
	if $(MAKE) --no-print-directory constraints-copies COPIES_ROOT=build/checks/constraints_copies \
	  > build/checks/constraints_copies/broken.out 2>&1; then \
	  echo "constraints-copies passed a changed copy"; exit 1; fi
	grep -F "constraints/grade_120/func.sdc differs from release 1.0's" build/checks/constraints_copies/broken.out

.PHONY: model
MODEL_DIR := build/model
model:
	mkdir -p $(MODEL_DIR)
	for variant in without_drop:CHIP_DROPS_UNSENT without_gating:ARR_HOLD_GATES late_allowance:ALLOWANCE_IN_HOLD; do \
	  sed "s/  $${variant#*:} : true;/  $${variant#*:} : false;/" model/grant_protocol.m > $(MODEL_DIR)/grant_protocol_$${variant%%:*}.m; \
	  grep -q "  $${variant#*:} : false;" $(MODEL_DIR)/grant_protocol_$${variant%%:*}.m || exit 1; \
	done
	for path in model/slot_pipeline.m model/grant_protocol.m; do \
	  name=$$(basename $$path .m); \
	  rumur --threads 4 -o $(MODEL_DIR)/$$name.c $$path || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  echo "$$name:"; \
	  $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log || { grep -A2 "error trace" $(MODEL_DIR)/$$name.log; tail -3 $(MODEL_DIR)/$$name.log; exit 1; }; \
	  tail -3 $(MODEL_DIR)/$$name.log; \
	done

# each variant drops one rule that the grant reset relies on, and must fail on the stale marker
	for name in without_drop without_gating late_allowance; do \
	  rumur --threads 4 -o $(MODEL_DIR)/grant_protocol_$$name.c $(MODEL_DIR)/grant_protocol_$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/grant_protocol_$$name $(MODEL_DIR)/grant_protocol_$$name.c -lpthread || exit 1; \
	  echo "grant_protocol_$$name:"; \
	  if $(MODEL_DIR)/grant_protocol_$$name > $(MODEL_DIR)/grant_protocol_$$name.log; then \
	    echo "grant_protocol_$$name passed, but it must fail"; exit 1; fi; \
	  grep -A2 "error trace" $(MODEL_DIR)/grant_protocol_$$name.log; \
	  grep -q "marker of an earlier grant reset ends the discard" $(MODEL_DIR)/grant_protocol_$$name.log || exit 1; \
	done

clean-flow:
	rm -rf $(FLOW_DIR)

# continuous integration
# The bench, its coverage and its mutants run under sign-off, then the flow goes through placement with its checks, the placed netlist is proved
# equal to the RTL, and every level gets the early sign-off run.
bench-check:
	signoff run signoff/nelson_qm.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/nelson_qm.bench

# Levels without a patch of their own share the bench of the level that they take their source from. Each grade's
# bench runs at the grade's period.
ci: tools-present bench-check ci-place ci-place-broken
	$(foreach eco,$(ECOS),$(if $(ECO_SOURCE_$(eco)),,$(MAKE) --no-print-directory eco-bench-check ECO=$(eco);))
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory eco-bench-check GRADE=$(grade);)
	$(foreach respin,$(filter-out die,$(RESPINS)),$(MAKE) --no-print-directory eco-bench-check RESPIN=$(respin);)
	$(foreach clock,$(DIE_CLOCKS),$(MAKE) --no-print-directory eco-bench-check RESPIN=die DIE_CLOCK=$(clock);)
	$(MAKE) --no-print-directory constraints-copies constraints-copies-broken
	$(MAKE) --no-print-directory fill-rules wide-space-case
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory rm-latency bist-fault GRADE=$(grade);)
	$(foreach respin,$(filter-out die,$(RESPINS)),$(MAKE) --no-print-directory rm-latency bist-fault RESPIN=$(respin);)
	$(foreach clock,$(DIE_CLOCKS),$(MAKE) --no-print-directory rm-latency bist-fault list-links-unmended RESPIN=die DIE_CLOCK=$(clock);)
	$(MAKE) --no-print-directory equivalence NETLIST=$(FLOW_DIR)/nelson_qm.global_place.v SCAN=1
	$(MAKE) --no-print-directory early check-floorplan check-floorplan-broken
	$(MAKE) --no-print-directory reset-xcheck reset-xcheck-broken scan-shift scan-shift-broken rm-latency rm-latency-broken \
	  bist-fault bist-fault-broken
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory ci-die RESPIN=die
	@echo "ci: all steps passed"

# early sign-off of the levels that CI doesn't place
# Release 1.0 and the die get the early run on the DEFs that CI places. The ECO levels, the grade and the respin lp get
# it on the synthesized netlist that their configuration names, so their taps are not judged. The five runs go side
# by side on three cores each, and CI fails if any of them fails.
CI_EARLY_LEVELS := $(ECOS) $(addprefix grade_,$(GRADES)) $(addprefix respin_,$(filter-out die,$(RESPINS)))
CI_EARLY_THREADS := 3
.PHONY: early-netlist ci-early
early-netlist: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(LAYOUT_THREADS) --early $< --out build/signoff/$(SIGNOFF_NAME).early

ci-early:
	mkdir -p build/signoff
	rm -f build/signoff/ci-early.failed
	for level in $(CI_EARLY_LEVELS); do $(level_args); $(MAKE) --no-print-directory synth $$args; done
	printf '%s\n' $(CI_EARLY_LEVELS) | xargs -P $(words $(CI_EARLY_LEVELS)) -I '{}' bash -c 'level={}; $(level_args); $(level_name); \
	  $(MAKE) --no-print-directory early-netlist $$args LAYOUT_THREADS=$(CI_EARLY_THREADS) > build/signoff/$$name.early.log 2>&1 \
	  || echo $$name >> build/signoff/ci-early.failed; echo "$$name: $$(grep -h "^SIGNOFF" build/signoff/$$name.early.log || tail -1 build/signoff/$$name.early.log)"'
	if [ -f build/signoff/ci-early.failed ]; then \
	  for name in $$(cat build/signoff/ci-early.failed); do tail -20 build/signoff/$$name.early.log; done; exit 1; fi

# The die to be released goes through placement with its own constraints and settings, its placed netlist is proved
# equal to its RTL, the placed DEF gets the early sign-off run at each clock, and the floorplan check runs on it with
# the broken case of the scan_out gates.
.PHONY: ci-die
ci-die:
	$(MAKE) --no-print-directory ci-place ci-place-broken RESPIN=die
	$(MAKE) --no-print-directory equivalence RESPIN=die NETLIST=$(FLOW_DIR)/nelson_qm.global_place.v SCAN=1
	$(foreach clock,$(DIE_CLOCKS),$(MAKE) --no-print-directory early RESPIN=die DIE_CLOCK=$(clock);)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-gate-broken RESPIN=die

# reset and scan checks
# The reset check runs the RTL and the synthesized netlist from X in four states, and the scan check shifts a pattern
# through every chain of the stitched netlist. Each broken case must fail on the fault that it plants.
.PHONY: reset-xcheck reset-xcheck-broken scan-shift scan-shift-broken scan-shift-timed scan-shift-timed-broken \
	rm-latency rm-latency-broken bist-fault bist-fault-broken list-links-unmended check-floorplan-routed
CHECK_DIR ?= build/checks
RESET_NETLISTS ?= $(SYNTH_NETLIST)
SCAN_NETLIST ?= $(FLOW_DIR)/nelson_qm.placed.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
UTILIZATION_WINDOW := 1.5

reset-xcheck: $(RESET_NETLISTS) $(LEVEL_DESIGN)
	status=0; \
	python3 scripts/reset_xcheck.py --simulator $(SIMULATOR) --work $(CHECK_DIR)/reset --name rtl \
	  --design $(LEVEL_DESIGN) || status=1; \
	for netlist in $(RESET_NETLISTS); do \
	  python3 scripts/reset_xcheck.py --simulator $(SIMULATOR) --work $(CHECK_DIR)/reset \
	    --name $$(basename $$netlist .v) --netlist $$netlist --design $(LEVEL_DESIGN) || status=1; \
	done; \
	exit $$status

# The patch takes the reset off the engine's epoch register, which the grant reset descriptor carries.
reset-xcheck-broken:
	mkdir -p $(CHECK_DIR)/reset
	if python3 scripts/reset_xcheck.py --simulator $(SIMULATOR) --work $(CHECK_DIR)/reset --name broken \
	  --patch tests/cases/reset_xcheck_broken.patch 2>&1 | tee $(CHECK_DIR)/reset/broken.out; then \
	  echo "reset_xcheck passed an RTL with a register out of reset"; exit 1; fi
	for fault in "X: dep_data[12] unknown" "X: dep_data[15] unknown" "reset_xcheck broken: FAIL"; do \
	  grep -qF "$$fault" $(CHECK_DIR)/reset/broken.out || { echo "missed: $$fault"; exit 1; }; \
	done

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --simulator $(SIMULATOR) --work $(CHECK_DIR)/scan \
	  --name $(basename $(notdir $(SCAN_NETLIST))) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# On the die, the trace must fail when the other input of a scan_out gate is not test_mode's pad net: the copy of
# the netlist ties scan_out_gate_1's B to its own chain input.
.PHONY: scan-shift-gate-broken
scan-shift-gate-broken: $(SCAN_NETLIST)
	mkdir -p $(CHECK_DIR)/scan_gate_broken
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  new, count = re.subn(r"(scan_out_gate_1 \(\.A\(([^)]*)\),\s*\.B\()[^)]*", lambda m: m.group(1) + m.group(2), text); \
	  assert count == 1, "no scan_out_gate_1 in the netlist"; open(sys.argv[2], "w").write(new)' \
	  $(SCAN_NETLIST) $(CHECK_DIR)/scan_gate_broken/broken.v
	if python3 scripts/scan_shift.py --simulator $(SIMULATOR) --work $(CHECK_DIR)/scan_gate_broken --name broken \
	  --netlist $(CHECK_DIR)/scan_gate_broken/broken.v --chains $(SCAN_CHAINS) 2>&1 | tee $(CHECK_DIR)/scan_gate_broken/broken.out; \
	  then echo "scan_shift passed a scan_out gate without test_mode"; exit 1; fi
	grep "FAIL: scan_out_gate_1: input B is" $(CHECK_DIR)/scan_gate_broken/broken.out

# The faults swap two links of chain 1, open chain 2 and invert a link of chain 3, while chain 0 must still shift.
scan-shift-broken: $(SCAN_NETLIST)
	mkdir -p $(CHECK_DIR)/scan
	if python3 scripts/scan_shift.py --simulator $(SIMULATOR) --work $(CHECK_DIR)/scan --name broken \
	  --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --faults tests/cases/scan_shift_broken.txt \
	  2>&1 | tee $(CHECK_DIR)/scan/broken.out; then \
	  echo "scan_shift passed a netlist with broken chains"; exit 1; fi
	for fault in "chain 1: [0-9]+ flops, [0-9]+ of [0-9]+ bits wrong" "chain 2: [0-9]+ flops, [0-9]+ of [0-9]+ bits wrong" \
	  "chain 3: [0-9]+ flops, [0-9]+ of [0-9]+ bits wrong" "chain 0: [0-9]+ flops, [0-9]+ shift cycles deep" \
	  "after 50 flops has 0 scan loads" "chain 3: the link into .* is inverted" "differ by more than 5%"; do \
	  grep -qE "$$fault" $(CHECK_DIR)/scan/broken.out || { echo "missed: $$fault"; exit 1; }; \
	done

# scan_out in operation
# The netlist runs bench tests with scan_out watched from the first release of rst_n, and the reset check's stimulus
# with each chain tail forced to 1 and then 0. The broken case takes the scan_out gates out of a copy of the netlist,
# and every pin must then fail.
.PHONY: scan-out-low scan-out-low-broken
SCAN_OUT_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_OUT_RUNS ?= workload reset_pin
SCAN_OUT_DIR := $(CHECK_DIR)/scan_out_low

scan-out-low: $(SCAN_OUT_NETLIST) $(LEVEL_DESIGN)
	python3 scripts/scan_out_low.py --simulator $(SIMULATOR) --work $(SCAN_OUT_DIR) \
	  --name $(basename $(notdir $(SCAN_OUT_NETLIST))) --netlist $(SCAN_OUT_NETLIST) --design $(LEVEL_DESIGN) \
	  --runs $(SCAN_OUT_RUNS)

scan-out-low-broken: $(SCAN_OUT_NETLIST) $(LEVEL_DESIGN)
	mkdir -p $(SCAN_OUT_DIR)_broken
	python3 tests/cases/scan_out_low_ungate.py $(SCAN_OUT_NETLIST) $(SCAN_OUT_DIR)_broken/ungated.v
	if python3 scripts/scan_out_low.py --simulator $(SIMULATOR) --work $(SCAN_OUT_DIR)_broken --name ungated \
	  --netlist $(SCAN_OUT_DIR)_broken/ungated.v --design $(LEVEL_DESIGN) --runs workload \
	  2>&1 | tee $(SCAN_OUT_DIR)_broken/ungated.out; then \
	  echo "scan_out_low passed a netlist without its scan_out gates"; exit 1; fi
	for fault in "scan_out\[0\] is 1 at [0-9.]+ ns in run tail_drive" "scan_out\[1\] is 1 at [0-9.]+ ns in run tail_drive" \
	  "scan_out\[2\] is 1 at [0-9.]+ ns in run tail_drive" "scan_out\[3\] is 1 at [0-9.]+ ns in run tail_drive" \
	  "is 1 at [0-9.]+ ns in run workload" "scan_out_low ungated: FAIL"; do \
	  grep -qE "$$fault" $(SCAN_OUT_DIR)_broken/ungated.out || { echo "missed: $$fault"; exit 1; }; \
	done

# RM rewrite latency
# A monitor bound into the bench counts core cycles from the scheduler's pick to the departure FIFO push of every
# backward RM cell, in every bench run. It reaches inside the design, so it stays out of the sign-off bench.
rm-latency: $(LEVEL_DESIGN)
	python3 scripts/rm_latency.py --simulator $(SIMULATOR) --work $(CHECK_DIR)/rm_latency --name rtl --design $(LEVEL_DESIGN)

# The patch puts one more register stage in front of the departure FIFO, and the rm_rewrite run must then fail on the
# latency alone, with the bench's own checks passing.
rm-latency-broken:
	mkdir -p $(CHECK_DIR)/rm_latency_broken
	if python3 scripts/rm_latency.py --simulator $(SIMULATOR) --work $(CHECK_DIR)/rm_latency_broken --name broken \
	  --patch tests/cases/rm_latency_broken.patch --runs rm_rewrite 2>&1 | tee $(CHECK_DIR)/rm_latency_broken/broken.out; then \
	  echo "rm_latency passed an RTL with a late backward RM push"; exit 1; fi
	for fault in "entered the departure FIFO 9 core cycles after its pick, limit 8" "worst pick to push 9 core cycles" \
	  "rm_latency broken: FAIL in rm_rewrite"; do \
	  grep -qF "$$fault" $(CHECK_DIR)/rm_latency_broken/broken.out || { echo "missed: $$fault"; exit 1; }; \
	done
	grep -qx "BENCH PASS" $(CHECK_DIR)/rm_latency_broken/broken_rm_rewrite.log || { echo "the bench failed on more than the latency"; exit 1; }

# failing macros
# A monitor bound into the bench holds one read data bit of one macro stuck during the march, and reads STATUS from
# the SPI frames of the bench's bist run. Each macro's run must read bist_done with its own fail bit alone, and a run
# without a fault no fail bit. The monitor forces a pin inside the design, so it stays out of the sign-off bench.
BIST_FAULT_DIR := $(CHECK_DIR)/bist_fault
bist-fault: $(LEVEL_DESIGN)
	python3 scripts/bist_fault.py --simulator $(SIMULATOR) --work $(BIST_FAULT_DIR) --name rtl --cpus $(SIM_THREADS) \
	  --design $(LEVEL_DESIGN)

# The patch keeps the conn wrapper's fail flag from being set. The bench passes on it, and the conn run must fail.
bist-fault-broken:
	mkdir -p $(BIST_FAULT_DIR)_broken
	if python3 scripts/bist_fault.py --simulator $(SIMULATOR) --work $(BIST_FAULT_DIR)_broken --name broken \
	  --patch tests/cases/bist_fault_broken.patch --faults conn --cpus $(SIM_THREADS) \
	  2>&1 | tee $(BIST_FAULT_DIR)_broken/broken.out; then \
	  echo "bist_fault passed an RTL whose conn wrapper never fails"; exit 1; fi
	for fault in "u_core/u_conn/u_mem A_DOUT[37] stuck at 0, STATUS 0x00000022 after the march, expected bist_done and bist_fail 0010000" \
	  "bist_fault broken conn: STATUS 0x00000022, bist_fail 0000000, FAIL, exit 1, bist_fail 0000000, expected 0010000" \
	  "bist_fault broken: FAIL in conn"; do \
	  grep -qF "$$fault" $(BIST_FAULT_DIR)_broken/broken.out || { echo "missed: $$fault"; exit 1; }; \
	done
	grep -qx "BENCH PASS" $(BIST_FAULT_DIR)_broken/broken_conn.log || { echo "the bench failed on the broken RTL"; exit 1; }

# The patch takes the die's mend of the list link write out again. The same_slot run must then fail in its list rounds
# after the power-up reset and after an engine hold, with connections sent on a port that they are not on.
ifeq ($(RESPIN),die)
LIST_LINK_NS := $(if $(filter 120,$(DIE_CLOCK)),61898.5 157478.5,65676.4 165896.4)
list-links-unmended: $(LEVEL_DESIGN)
	python3 scripts/bench_probe.py --simulator $(SIMULATOR) --work $(CHECK_DIR)/list_links --name unmended \
	  --design $(LEVEL_DESIGN) --patch tests/cases/list_link_unmended.patch --runs same_slot --fail same_slot \
	  --line same_slot "ERROR $(word 1,$(LIST_LINK_NS)) ns: power-up: buffer 6 of connection 896 left on port 4, the connection is on port 0 (3 of 6 departures wrong)" \
	  --line same_slot "ERROR $(word 2,$(LIST_LINK_NS)) ns: engine hold: buffer 7 of connection 3 left on port 5, the connection is on port 2 (3 of 6 departures wrong)"
else
list-links-unmended:
	@echo "$@: the list rounds are in the die's bench only (make $@ RESPIN=die)"; exit 1
endif


# bench probes of the 120 MHz grade
# Each probe runs bench runs on a copy of the RTL of one level and the bench of another, with the probe's patches
# applied, and must fail on the lines and measure the figures of runs/grade-120-bench.rst.
.PHONY: bench-probes bench-probes-broken
PROBE_DIR := $(CHECK_DIR)/bench_probes
RELEASE_1_2_JSON := build/eco/pool_empty/design.json
BENCH_PROBE = python3 scripts/bench_probe.py --simulator $(SIMULATOR) --work $(PROBE_DIR) --jobs 2
ID_FAILURES := --fail bist reset_pin reset_soft startup drops same_slot regmap \
  --allow "reads 0x4e514d03, expected 0x4e514d13" --allow "read ID 0x4e514d03" \
  --allow "AVG_INTERVAL reset value: register 0x08 reads 0x00002e00, expected 0x0000341b"
ifeq ($(GRADE),120)
bench-probes: $(DESIGN_JSON)
	$(MAKE) --no-print-directory eco-source ECO=pool_empty GRADE=
	$(BENCH_PROBE) --name released_bench --design $(DESIGN_JSON) --bench-design $(RELEASE_1_2_JSON) --period-ns 8.33 \
	  --fail bist reset_pin reset_soft startup drops same_slot regmap \
	  --allow "reads 0x4e514d13, expected 0x4e514d03" --allow "read ID 0x4e514d13" \
	  --allow "AVG_INTERVAL reset value: register 0x08 reads 0x0000341b, expected 0x00002e00" \
	  --allow "the sweep ended before its watermark reads" \
	  --figure workload mcells_per_s 13.339 --figure paced paced_mcells_per_s 12.8028 \
	  --line reset_soft "ERROR 247481.0 ns: engine_hold: the sweep ended before its watermark reads" \
	  --line reset_soft "ERROR 328901.0 ns: interface_hold: the sweep ended before its watermark reads"
	$(BENCH_PROBE) --name release_rtl_8.33 --design $(RELEASE_1_2_JSON) --bench-design $(DESIGN_JSON) --period-ns 8.33 \
	  $(ID_FAILURES) --figure workload mcells_per_s 13.339 --figure paced paced_mcells_per_s 11.3078 \
	  --line regmap "ERROR 13006.0 ns: ID reset value: register 0x00 reads 0x4e514d03, expected 0x4e514d13 (mask 0xffffffff)" \
	  --line regmap "ERROR 40784.8 ns: AVG_INTERVAL reset value: register 0x08 reads 0x00002e00, expected 0x0000341b (mask 0xffffffff)"
	$(BENCH_PROBE) --name pace_19207 --design $(DESIGN_JSON) --patch tests/cases/grade_120_probe_pace_19207.patch \
	  --period-ns 8.33 --runs paced --fail paced --figure paced paced_mcells_per_s 12.8028 \
	  --line paced "ERROR 838081.0 ns: paced departures 12.8028 Mcells/s, above 11.35"
	$(BENCH_PROBE) --name throttle --design $(DESIGN_JSON) --patch tests/cases/grade_120_probe_throttle.patch \
	  --period-ns 8.33 --runs workload --fail workload --figure workload mcells_per_s 12.505 \
	  --line workload "ERROR 484664.1 ns: throughput 12.505 Mcells/s is below 13.245"
	$(BENCH_PROBE) --name release_rtl_9.43 --design $(RELEASE_1_2_JSON) --bench-design $(DESIGN_JSON) --period-ns 9.43 \
	  $(ID_FAILURES) --figure workload mcells_per_s 11.783 --figure paced paced_mcells_per_s 11.3089 \
	  --line regmap "ERROR 43130.8 ns: AVG_INTERVAL reset value: register 0x08 reads 0x00002e00, expected 0x0000341b (mask 0xffffffff)"

# Without its patch the grade bench passes the paced run, so the pace probe must fail.
bench-probes-broken: $(DESIGN_JSON)
	mkdir -p $(PROBE_DIR)_broken
	if python3 scripts/bench_probe.py --simulator $(SIMULATOR) --work $(PROBE_DIR)_broken --name unpatched \
	  --design $(DESIGN_JSON) --period-ns 8.33 --runs paced --fail paced --figure paced paced_mcells_per_s 12.8028 \
	  2>&1 | tee $(PROBE_DIR)_broken/unpatched.out; then \
	  echo "bench_probe passed a probe whose change was left out"; exit 1; fi
	for fault in "expected to fail on its checks, ended with BENCH PASS" \
	  "FIGURE paced_mcells_per_s 11.3078, expected 12.8028" "bench_probe unpatched: FAIL in paced"; do \
	  grep -qF "$$fault" $(PROBE_DIR)_broken/unpatched.out || { echo "missed: $$fault"; exit 1; }; \
	done
else
bench-probes bench-probes-broken:
	@echo "$@: the probes are those of the 120 MHz grade (make $@ GRADE=120)"; exit 1
endif

# clock gate probes
# Each probe holds one clock gate's enable low in a copy of the level's RTL, and at least one bench test must then
# fail. The list holds gates of every enable kind of the respin and one FIFO entry.
GATE_PROBES_lp := 'qm_regs:g_port[2].u_gate_link_rate:host-write' 'qm_regs:u_gate_depth_th1:host-write' \
	'qm_regs:u_gate_avg_interval:host-write' 'qm_rate_unit:g_port[3].u_gate_depth:slot-port' \
	'qm_scheduler:g_list[1].u_gate_tail:slot-port' 'qm_queue_engine:u_gate_departure_row:slot-port' \
	'qm_rate_unit:g_result[4].u_gate_result:interval-end' 'qm_rate_unit:u_gate_snapshot:interval-end' \
	'qm_divider:u_gate_work:busy-flag' 'qm_bist:u_gate_cycles:busy-flag' \
	'qm_sram_1024x64:u_gate_dout:sram-read' 'qm_regs:u_gate_mem_rdata:sram-read' \
	'qm_rm_rewrite:u_gate_stage_b:other' 'qm_queue_engine:u_gate_free_count:other' \
	'qm_regs:g_counter[0].u_gate_counter:other' 'qm_desc_fifo:g_entry[3].u_gate:fifo-entry'
GATE_PROBE_CPUS ?= 4
.PHONY: gate-probes gate-probes-broken
ifeq ($(RESPIN),lp)
gate-probes: $(DESIGN_JSON)
	python3 scripts/gate_probe.py --simulator $(SIMULATOR) --design $(DESIGN_JSON) --work $(CHECK_DIR)/gate_probe \
	  $(addprefix --gate ,$(GATE_PROBES_$(RESPIN))) --cpus $(GATE_PROBE_CPUS)

# The first gate is not in the design, and the second is an entry past the FIFO's depth of 16, which the rewrite
# reaches but the simulator never builds.
gate-probes-broken: $(DESIGN_JSON)
	mkdir -p $(CHECK_DIR)/gate_probe_broken
	if python3 scripts/gate_probe.py --simulator $(SIMULATOR) --design $(DESIGN_JSON) --work $(CHECK_DIR)/gate_probe_broken \
	  --gate 'qm_desc_fifo:g_entry[3].u_no_gate' --gate 'qm_desc_fifo:g_entry[16].u_gate' --tests regmap --cpus 2 \
	  2>&1 | tee $(CHECK_DIR)/gate_probe_broken/broken.out; then \
	  echo "gate_probe passed gates that are not in the design"; exit 1; fi
	for fault in "no instance g_entry[3].u_no_gate in module qm_desc_fifo" "regmap: no held-low gate in the elaborated design" \
	  "gate_probe: 0 of 2 probes caught"; do \
	  grep -qF "$$fault" $(CHECK_DIR)/gate_probe_broken/broken.out || { echo "missed: $$fault"; exit 1; }; \
	done
else
gate-probes gate-probes-broken:
	@echo "$@: the probe gates are those of the low-power respin (make $@ RESPIN=lp)"; exit 1
endif

# Every elaborated clock gate of the level is probed alone, and the record lists the tests that caught each. A gate
# that no test catches is listed in the summary, and the run fails where no gate is found, a probe gives no verdict
# or a test fails unprobed. GATE_PROBE_MATCH (an expression on the elaborated path) and GATE_PROBE_LIMIT probe fewer.
.PHONY: gate-probes-all
GATE_PROBE_ALL_DIR := $(CHECK_DIR)/gate_probe_all
gate-probes-all: $(LEVEL_DESIGN)
	python3 scripts/gate_probe.py --simulator $(SIMULATOR) --design $(LEVEL_DESIGN) --work $(GATE_PROBE_ALL_DIR) \
	  --all qm_clock_gate --cpus $(GATE_PROBE_CPUS) --record $(GATE_PROBE_ALL_DIR)/record.tsv \
	  $(if $(GATE_PROBE_MATCH),--match '$(GATE_PROBE_MATCH)') $(if $(GATE_PROBE_LIMIT),--limit $(GATE_PROBE_LIMIT))

# timed shift
# SDF is written from the final database one corner a session, with the parasitics that sign-off extracts. They are
# the level's hand-off SPEF files, which OpenROAD extracts from the final DEF, with the capacitance scaled up 12% for
# the slow corner and down 12% for the fast one. The slow corner's file runs with its late delays and the fast
# corner's with its early ones, and each run fails on a timing check violation as on a wrong bit.
TIMED_DB ?= $(FLOW_RESULTS)/6_final.odb
TIMED_NETLIST ?= $(FLOW_RESULTS)/6_final.v
TIMED_DIR = $(CHECK_DIR)/timed
TIMED_SPEF_slow := $(HANDOFF_DIR)/nelson_qm_slow_1p08V_125C.spef
TIMED_SPEF_fast := $(HANDOFF_DIR)/nelson_qm_fast_1p32V_m40C.spef

$(TIMED_DIR)/slow.sdf: $(TIMED_SPEF_slow)
$(TIMED_DIR)/fast.sdf: $(TIMED_SPEF_fast)
$(TIMED_DIR)/slow.sdf $(TIMED_DIR)/fast.sdf: $(TIMED_DIR)/%.sdf: $(TIMED_DB) flow/write_sdf.tcl $(CONSTRAINTS_DIR)/environment.sdc
	mkdir -p $(@D)
	DB_IN=$(TIMED_DB) SPEF_IN=$(TIMED_SPEF_$*) CORNER_LIBS="$(if $(filter fast,$*),$(LAYOUT_FAST_LIBS),$(LAYOUT_LIBS))" \
	  SDF_OPTIONS="$(LAYOUT_SDF_OPTIONS)" ENVIRONMENT_SDC=$(CONSTRAINTS_DIR)/environment.sdc SDF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/write_sdf.tcl > $(TIMED_DIR)/$*_sdf.log 2>&1 || { tail -5 $(TIMED_DIR)/$*_sdf.log; exit 1; }

scan-shift-timed: $(TIMED_DIR)/slow.sdf $(TIMED_DIR)/fast.sdf $(TIMED_NETLIST)
	status=0; \
	for corner in slow:max fast:min; do \
	  python3 scripts/scan_shift.py --simulator $(SIMULATOR) --work $(TIMED_DIR) --name $${corner%:*} \
	    --netlist $(TIMED_NETLIST) --chains $(SCAN_CHAINS) --sdf $(TIMED_DIR)/$${corner%:*}.sdf \
	    --sdf-delay $${corner#*:} || status=1; \
	done; \
	exit $$status

# At the fast corner the faults delay the link into position 200 of chain 1 by one and a half shift periods, which
# no bit outlasts, and give position 300 of chain 2 a 5 ns hold limit on its scan input. Chains 0 and 3 must still
# shift.
scan-shift-timed-broken: $(TIMED_DIR)/fast.sdf $(TIMED_NETLIST)
	if python3 scripts/scan_shift.py --simulator $(SIMULATOR) --work $(TIMED_DIR) --name broken \
	  --netlist $(TIMED_NETLIST) --chains $(SCAN_CHAINS) --sdf $(TIMED_DIR)/fast.sdf --sdf-delay min \
	  --faults tests/cases/scan_shift_timed_broken.txt 2>&1 | tee $(TIMED_DIR)/broken.out; then \
	  echo "scan_shift passed a netlist with broken chain timing"; exit 1; fi
	for fault in "chain 1: [0-9]+ flops, [0-9]+ of [0-9]+ bits wrong" "chain 2: [0-9]+ flops, [0-9]+ of [0-9]+ bits wrong" \
	  "chain 0: [0-9]+ flops, [0-9]+ shift cycles deep" "chain 3: [0-9]+ flops, [0-9]+ shift cycles deep" \
	  "violation: [a-z]*hold at .* on .*/" "timing check violations during the shift"; do \
	  grep -qE "$$fault" $(TIMED_DIR)/broken.out || { echo "missed: $$fault"; exit 1; }; \
	done

# A routed design must also hold utilization within the plan's window.
# An ECO level has no routing stage of its own, so the DEF that its stage writes with the keep-out's routing
# obstructions is checked.
# The spare stage of a grade or a respin writes such a DEF too, so that the spare cells count.
# A respin keeps release 1.0's outline with fewer cells, so only the window's upper bound holds for it (doc/plan.rst).
ROUTED_DB := $(if $(ECO)$(FRESH),$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/5_route.odb)
ROUTED_DEF := $(if $(ECO),$(FLOW_RESULTS)/6_eco_routed.def,$(if $(FRESH),$(FLOW_RESULTS)/6_spares_routed.def,$(FLOW_RESULTS)/5_route.def))
check-floorplan-routed: $(ROUTED_DB)
	CHECK_DEF=$(ROUTED_DEF) CHECK_CONFIG=flow/config.mk CHECK_UTILIZATION_WINDOW=$(UTILIZATION_WINDOW) \
	  CHECK_UTILIZATION_UPPER=$(if $(RESPIN),1,0) \
	  openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan_routed.log

# extra layout rules
# The sign-off command runs the kit's main rule deck on every level's GDS, and leaves the kit's extra rules out of a
# release of over 10,000 cells and out of runs with extra_rules = false. extra-rules runs that deck unchanged on the
# layers of the level's GDS that its filler rules read, flattened, so that those rules judge the whole die in seconds
# (EXTRA_RULES_SCOPE=whole runs the whole deck on the whole GDS, which takes hours). fill-rules runs it on a small
# layout that flow/activ_fill.py fills (tests/cases/fill_case.py), which must pass, and on the same layout with every
# GatPoly:filler strip moved 0.4 um, so that each ends 0.1 um past an Activ:filler square, where the check must fail
# on rule GFil.j, with the whole deck and on the filler rules' layers alone.
EXTRA_RULES_THREADS ?= 4
EXTRA_RULES_SCOPE ?= fill
# EXTRA_RULES_WINDOW="X0 Y0 X1 Y1" (um) runs the deck on that window of the die alone; markers within 3 um of the
# window's edges are the window's cuts and are listed apart
EXTRA_RULES_WINDOW ?=
EXTRA_RULES_DIR = $(FLOW_DIR)/extra_rules_$(EXTRA_RULES_SCOPE)$(if $(EXTRA_RULES_WINDOW),_$(subst $(eval) ,_,$(strip $(EXTRA_RULES_WINDOW))))
FILL_RULES_DIR := build/checks/fill_rules
EXTRA_RULES = python3 scripts/extra_rules_check.py
.PHONY: extra-rules fill-rules
extra-rules: $(FLOW_DIR)/nelson_qm.gds
	$(EXTRA_RULES) --gds $< --top nelson_qm --out $(EXTRA_RULES_DIR) --scope $(EXTRA_RULES_SCOPE) \
	  --threads $(EXTRA_RULES_THREADS) $(if $(EXTRA_RULES_WINDOW),--window $(EXTRA_RULES_WINDOW))

fill-rules: flow/activ_fill.py tests/cases/fill_case.py scripts/extra_rules_check.py
	rm -rf $(FILL_RULES_DIR)
	python3 tests/cases/fill_case.py $(FILL_RULES_DIR)
	python3 flow/activ_fill.py $(FILL_RULES_DIR)/case.gds $(FILL_RULES_DIR)/filled.gds $(FILL_RULES_DIR)/case.def
	python3 $(FILL_RULES_DIR)/shifted.py $(FILL_RULES_DIR)/filled.gds $(FILL_RULES_DIR)/shifted.gds
	for scope in whole fill; do \
	  $(EXTRA_RULES) --gds $(FILL_RULES_DIR)/filled.gds --top fill_case --scope $$scope \
	    --out $(FILL_RULES_DIR)/filled_$$scope || exit 1; \
	  if $(EXTRA_RULES) --gds $(FILL_RULES_DIR)/shifted.gds --top fill_case --scope $$scope \
	    --out $(FILL_RULES_DIR)/shifted_$$scope; then echo "the $$scope check passed shifted GatPoly fill"; exit 1; fi; \
	  $(EXTRA_RULES) --gds $(FILL_RULES_DIR)/shifted.gds --top fill_case --scope $$scope \
	    --out $(FILL_RULES_DIR)/shifted_expect_$$scope --expect GFil.j || exit 1; \
	  if $(EXTRA_RULES) --gds $(FILL_RULES_DIR)/filled.gds --top fill_case --scope $$scope \
	    --out $(FILL_RULES_DIR)/filled_expect_$$scope --expect GFil.j; then \
	    echo "the $$scope check found GFil.j in passing fill"; exit 1; fi; \
	done
	@echo "fill-rules: pass"

# space beside wide TopMetal2 (rule TM2.bR)
# The kit's main deck, as the sign-off's layout check runs it, finds no marker of TM2.bR even where two 10 um lines
# lie 4 um apart, so scripts/wide_space_check.py measures the rule on the level's GDS by the kit's figures.
# wide-space-case runs it on tests/cases/wide_space_case.py's layouts: it must pass the good one and fail the bad one.
WIDE_SPACE_DIR = $(FLOW_DIR)/wide_space
WIDE_SPACE_CASE_DIR := build/checks/wide_space_case
WIDE_SPACE = python3 scripts/wide_space_check.py
.PHONY: wide-space wide-space-case
wide-space: $(FLOW_DIR)/nelson_qm.gds
	$(WIDE_SPACE) --gds $< --top nelson_qm --out $(WIDE_SPACE_DIR)

wide-space-case: scripts/wide_space_check.py tests/cases/wide_space_case.py
	rm -rf $(WIDE_SPACE_CASE_DIR)
	python3 tests/cases/wide_space_case.py $(WIDE_SPACE_CASE_DIR)
	$(WIDE_SPACE) --gds $(WIDE_SPACE_CASE_DIR)/good.gds --top wide_case --out $(WIDE_SPACE_CASE_DIR)/good
	if $(WIDE_SPACE) --gds $(WIDE_SPACE_CASE_DIR)/bad.gds --top wide_case --out $(WIDE_SPACE_CASE_DIR)/bad; then \
	  echo "the check passed lines 4 um beside a 10 um line"; exit 1; fi
	grep -q " 4 markers (" $(WIDE_SPACE_CASE_DIR)/bad/summary.txt || { echo "the bad case did not give 4 markers"; exit 1; }
	$(WIDE_SPACE) --gds $(WIDE_SPACE_CASE_DIR)/bad.gds --top wide_case --out $(WIDE_SPACE_CASE_DIR)/bad_expect --expect TM2.bR
	if $(WIDE_SPACE) --gds $(WIDE_SPACE_CASE_DIR)/good.gds --top wide_case --out $(WIDE_SPACE_CASE_DIR)/good_expect \
	  --expect TM2.bR; then echo "the check found TM2.bR in the good case"; exit 1; fi
	@echo "wide-space-case: pass"

# slack of a metal change
# The released paths through every net whose pins a stage changed, as its report names them, are timed in func on the
# start level and on the ECO level with their hand-off parasitics, at the slow corner for setup and at the fast one
# for hold. A path that loses more than the bound fails the check. ECO_SLACK_START may name another start level.
.PHONY: eco-slack-check eco-slack-check-broken
ECO_SLACK_BOUND_NS := 0.100
# Each metal-only level after release 1.2 is listed here, and its sign-off runs the check. Release 1.2 fails it
# (runs/eco-slack-check.rst), which is its known result, so it is not listed.
ECO_SLACK_LEVELS :=
ECO_SLACK_START ?= $(patsubst %/flow,%,$(START_FLOW_DIR))
ECO_SLACK_OUT ?= $(CHECK_DIR)/eco_slack
ECO_SLACK = python3 scripts/eco_slack.py --layout-script "$(LAYOUT_SCRIPT)" --name $(SIGNOFF_NAME) \
	--start-db $(ECO_SLACK_START)/flow/results/ihp-sg13g2/nelson_qm/base/6_final.odb \
	--start-handoff $(ECO_SLACK_START)/handoff --eco-db $(FLOW_RESULTS)/6_final.odb --sdc $(CONSTRAINTS_DIR)/func.sdc \
	--platform $(PLATFORM_VIEWS) --setup-corner slow_1p08V_125C --setup-libs "$(LAYOUT_LIBS)" \
	--hold-corner fast_1p32V_m40C --hold-libs "$(LAYOUT_FAST_LIBS)" --bound-ns $(ECO_SLACK_BOUND_NS)

eco-slack-check:
	$(if $(ECO),,$(error eco-slack-check needs ECO=NAME))
	$(ECO_SLACK) --report $(FLOW_DIR)/eco_report.txt --eco-handoff $(HANDOFF_DIR) --work $(ECO_SLACK_OUT)

# The broken report of release 1.2 leaves out free_count[1], names a net that neither level has and holds a line of a
# stage that adds cells. A second run gives the ECO level the start level's parasitics, and a third none. The check
# must fail on each.
ECO_SLACK_BROKEN := $(ECO_SLACK_OUT)/broken
eco-slack-check-broken:
	$(if $(filter pool_empty,$(ECO)),,$(error eco-slack-check-broken needs ECO=pool_empty))
	rm -rf $(ECO_SLACK_BROKEN)
	mkdir -p $(ECO_SLACK_BROKEN)/mismatched $(ECO_SLACK_BROKEN)/missing
	sed -f tests/cases/eco_slack_broken.sed $(FLOW_DIR)/eco_report.txt > $(ECO_SLACK_BROKEN)/eco_report.txt
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  ln -s $(CURDIR)/$(ECO_SLACK_START)/handoff/nelson_qm_$$corner.spef $(ECO_SLACK_BROKEN)/mismatched/; done
	if $(ECO_SLACK) --report $(ECO_SLACK_BROKEN)/eco_report.txt --eco-handoff $(HANDOFF_DIR) \
	  --work $(ECO_SLACK_BROKEN)/report > $(ECO_SLACK_BROKEN)/report.out 2>&1; then \
	  echo "eco_slack passed a broken report"; exit 1; fi
	for views in mismatched missing; do \
	  if $(ECO_SLACK) --report $(FLOW_DIR)/eco_report.txt --eco-handoff $(ECO_SLACK_BROKEN)/$$views \
	    --work $(ECO_SLACK_BROKEN)/$$views/work > $(ECO_SLACK_BROKEN)/$$views.out 2>&1; then \
	    echo "eco_slack passed with $$views parasitics"; exit 1; fi; \
	done
	for fault in "report.out:is not understood: added: eco_extra_inv" \
	  "report.out:are not in the report: u_core\/u_engine\/free_count\[1\]" "report.out:are in neither level: no_such_net" \
	  "mismatched.out:error pe_irq_next has no parasitics in $(ECO_SLACK_BROKEN)/mismatched/nelson_qm_slow_1p08V_125C.spef" \
	  "missing.out:missing $(ECO_SLACK_BROKEN)/missing/nelson_qm_slow_1p08V_125C.spef" \
	  "missing.out:FAIL, the check cannot run"; do \
	  grep -F "$${fault#*:}" $(ECO_SLACK_BROKEN)/$${fault%%:*} || { echo "missed: $$fault"; exit 1; }; \
	done

# whole sign-off
# Rebuilds a level's layout to GDS from committed files, runs the sign-off command on it and then the project's own
# checks: the four-state reset check, the scan shift simulation through every chain with zero delays and with the
# SDF of the slow and fast corners, the routed floorplan check, and the hand-off views with their read-back against
# the run's slack, and on the die the check that scan_out stays low in operation. A level fails unless the verdict is
# SIGNOFF PASS and every own check passes. make signoff builds release 1.0 and each ECO level in turn, since each
# starts from the one before, and each grade and respin and the die beside them, and then signs off four levels at a
# time side by side, with four of the machine's 15 cores each, the next starting as one ends. Four sign-off runs held
# up to 39 GB of the machine's 47 GB, so a fifth must wait. The levels take about the same time, so eight levels in
# two rounds of four keep every core busy to the end, where three rounds of three would leave the last two levels on
# ten cores. The [frozen] tables of grades and respins read release 1.2's DEF, so their sign-offs wait for the builds
# of the ECO levels. The die is built once and signed off at each clock. SIGNOFF_OPTIONS=--release applies the
# release bars.
SIGNOFF_OPTIONS ?=
SIGNOFF_JOBS ?= 10
FRESH_BUILDS := $(addprefix grade_,$(GRADES)) $(addprefix respin_,$(RESPINS))
DIE_LEVELS := $(addprefix die_,$(DIE_CLOCKS))
SIGNOFF_LEVELS := base $(ECOS) $(addprefix grade_,$(GRADES)) $(addprefix respin_,$(filter-out die,$(RESPINS))) $(DIE_LEVELS)
SIGNOFF_ORDER := $(DIE_LEVELS) $(addprefix respin_,$(filter-out die,$(RESPINS))) $(addprefix grade_,$(GRADES)) base $(ECOS)
SIGNOFF_PARALLEL := 4
SIGNOFF_SHARE := 4
SIGNOFF_LEVEL_TARGET := signoff-level
level_args = case $$level in base) args=;; grade_*) args=GRADE=$${level\#grade_};; \
	respin_*) args=RESPIN=$${level\#respin_};; die_*) args="RESPIN=die DIE_CLOCK=$${level\#die_}";; *) args=ECO=$$level;; esac
level_name = case $$level in base) name=nelson_qm;; grade_*) name=nelson_qm_$${level\#grade_};; \
	respin_*) name=nelson_qm_$${level\#respin_};; die_*) name=nelson_qm_lp$${level\#die_};; *) name=nelson_qm_$$level;; esac
.PHONY: signoff-level
ifeq ($(ECO)$(FRESH),)
signoff:
	mkdir -p build/signoff
	pids=""; \
	for level in $(FRESH_BUILDS); do \
	  $(level_args); \
	  $(MAKE) --no-print-directory synth gds final-def $$args > build/signoff/$$level.build.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for level in base $(ECOS); do \
	  $(level_args); $(MAKE) --no-print-directory synth gds final-def $$args || { status=1; break; }; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(FRESH_BUILDS); do tail -3 build/signoff/$$level.build.log; done; \
	exit $$status
	rm -f $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level).status)
	printf '%s\n' $(SIGNOFF_ORDER) | xargs -P $(SIGNOFF_PARALLEL) -I '{}' bash -c 'level={}; $(level_args); \
	  $(MAKE) --no-print-directory $(SIGNOFF_LEVEL_TARGET) $$args SIGNOFF_JOBS=$(SIGNOFF_SHARE) \
	  > build/signoff/$$level.level.log 2>&1 && echo 0 > build/signoff/$$level.status \
	  || echo 1 > build/signoff/$$level.status' || true
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(level_name); \
	  echo "$$level: $$(tail -1 build/signoff/$$name.log), level exit $$(cat build/signoff/$$level.status)"; \
	  [ "$$(cat build/signoff/$$level.status)" = 0 ] || status=1; \
	done; \
	exit $$status
else
signoff: signoff-level
endif

signoff-level: gds final-def $(SYNTH_NETLIST)
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out build/signoff/$(SIGNOFF_NAME) \
	  > build/signoff/$(SIGNOFF_NAME).log 2>&1 || true
	tail -2 build/signoff/$(SIGNOFF_NAME).log
	$(MAKE) --no-print-directory reset-xcheck RESET_NETLISTS="$(SYNTH_NETLIST) $(FLOW_RESULTS)/6_final.v"
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) --no-print-directory scan-shift-timed
	$(MAKE) --no-print-directory check-floorplan-routed
	$(MAKE) --no-print-directory extra-rules
	$(MAKE) --no-print-directory wide-space
	$(MAKE) --no-print-directory handoff handoff-check
	$(if $(filter $(ECO),$(ECO_SLACK_LEVELS)),$(MAKE) --no-print-directory eco-slack-check)
	$(if $(filter die,$(RESPIN)),$(MAKE) --no-print-directory scan-out-low SCAN_OUT_NETLIST=$(FLOW_RESULTS)/6_final.v)
	grep -q "^SIGNOFF PASS" build/signoff/$(SIGNOFF_NAME).log
