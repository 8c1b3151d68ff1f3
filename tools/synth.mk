SYNTH_TOP ?= nelson_qm
SYNTH_THREADS ?= 4
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
DESC_FIFO_DEPTH ?=

# rtl file list
ifeq ($(origin SYNTH_FILES),undefined)
ifneq ($(wildcard design.json),)
SYNTH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else ifneq ($(wildcard rtl/files.f),)
SYNTH_FILES := $(shell sed -e 's/\#.*//' rtl/files.f)
else
SYNTH_FILES := $(sort $(wildcard rtl/*.sv))
endif
endif
SYNTH_INCLUDE ?=

SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SYNTH_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach size,1024x16 1024x32 1024x64,$(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: synth equivalence synth-inputs-changed

synth: $(SYNTH_NETLIST)

# content stamp
# the stamp is rewritten only when the listed contents or settings differ, so edits that keep the text leave synthesis alone
$(SYNTH_DIR)/inputs.sha256: synth-inputs-changed
	@mkdir -p $(@D); new=$@.new.$$$$; \
	  { sha256sum $(sort $(SYNTH_FILES) $(wildcard $(dir $(SYNTH_SDC))*.sdc $(addsuffix /*,$(SYNTH_INCLUDE)))) tools/synth.tcl; \
	  echo "top $(SYNTH_TOP) sdc $(SYNTH_SDC) depth $(DESC_FIFO_DEPTH) include $(SYNTH_INCLUDE)"; \
	  gatesyn --version; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SYNTH_NETLIST) $(SYNTH_DIR)/cells.txt &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/cells.txt
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_FILES="$(SYNTH_FILES)" SYNTH_INCLUDE="$(SYNTH_INCLUDE)" DESC_FIFO_DEPTH="$(DESC_FIFO_DEPTH)" \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cells.txt

# equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs in in/.
# The pads are read as the buffers that their Liberty functions describe, not as boxes, so that the scan_en constant
# reaches the scan flops behind its pad.
NETLIST ?= $(SYNTH_NETLIST)
SCAN ?= 0
EQ_DIR ?= build/equivalence/$(basename $(notdir $(NETLIST)))$(if $(filter 1,$(SCAN)),_scan)
EQ_WALL ?= 3600
EQ_HINTS ?= $(SYNTH_DIR)/stages

equivalence: $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -I ,$(SYNTH_INCLUDE)) \
	  $(if $(DESC_FIFO_DEPTH),-G DESC_FIFO_DEPTH=$(DESC_FIFO_DEPTH)) $(if $(filter 1,$(SCAN)),--remove-port scan_out) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
# bond pads are bare metal on the port and supply nets and carry no logic
ifeq ($(SCAN),1)
	sed -E '/^\s*bondpad_70x70\s[^;]*;\s*$$/d' $(NETLIST) | python3 tools/eqcheck/remove_port.py $(SYNTH_TOP) scan_out > $(EQ_DIR)/in/net.v
else
	sed -E '/^\s*bondpad_70x70\s[^;]*;\s*$$/d' $(NETLIST) > $(EQ_DIR)/in/net.v
endif
	! grep -q bondpad_70x70 $(EQ_DIR)/in/net.v
	cp tools/eqcheck/pads.v $(EQ_DIR)/in/pads.v
	if [ -d $(EQ_HINTS) ]; then cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages; fi
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/in/ref.findings; then golden_x=dont_care; fi; \
	echo "golden_x: $$golden_x"; \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@WALL@|$(EQ_WALL)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	  -e "s|@LIBS@|$(foreach lib,$(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SYNTH_LIBS)),'$(lib)',)|" -e "s|,]|]|" \
	  -e "s|@HINTS@|$$([ -d $(EQ_DIR)/in/stages ] && echo "'in/stages'")|" tools/eqcheck/job.yaml.in > $(EQ_DIR)/job.yaml
	$(if $(filter 1,$(SCAN)),cat tools/eqcheck/scan.yaml.in >> $(EQ_DIR)/job.yaml)
	cd $$(realpath $(EQ_DIR)); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$?; \
	  grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status
