# =============================================================================
# checks.mk : scan shift, four-state and netlist latency simulations
# =============================================================================

CHECK_DIR    ?= $(BUILD_DIR)/checks
SIM_CHECK    := tools/sim_run.sh
CELL_MODELS  := python3 flow/check_sim.py models
SRAM_MODEL   := sim/fakeregfile_128x64.sv

# PLANT_FAULT=1 runs each check on a copy with a known fault, which must fail.
PLANT_FAULT  ?= 0

.PHONY: check-scan check-xprop check-netlist-latency

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# Shifts the final netlists, with the clock tree and every hold buffer, as
# they stand, and fails when one or a chain record is missing. At the top the
# slices are simulated from the slice's final netlist.
SCAN_DIR      := $(CHECK_DIR)/scan
SCAN_NETLISTS := $(BUILD_DIR)/6_final.v
SCAN_DEFINE   :=
ifeq ($(DESIGN),tse_top)
SCAN_NETLISTS += build/tse_slice/6_final.v
SCAN_DEFINE   := --define SCAN_TOP
endif
SCAN_FAULT_CHAIN    := 2
SCAN_FAULT_POSITION := 300

check-scan:
	@for file in $(SCAN_NETLISTS) $(BUILD_DIR)/scan_chains.tsv build/tse_slice/scan_chains.tsv; do \
	  [ -f $$file ] || { echo "check-scan: $$file is missing, build the level first" >&2; exit 1; }; \
	done
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@md5sum $(SCAN_NETLISTS) | tee $(SCAN_DIR)/netlists.md5
	python3 flow/check_sim.py chains $(DESIGN) $(SCAN_DIR)/scan_chains.svh
	$(CELL_MODELS) $(SCAN_DIR)/cells.v $(SCAN_NETLISTS)
	@printf '%s\n' $(SCAN_NETLISTS) $(SRAM_MODEL) tb/scan_shift_tb.sv > $(SCAN_DIR)/design.f
ifeq ($(PLANT_FAULT),1)
	python3 flow/check_sim.py scan-fault $(BUILD_DIR)/6_final.v $(SCAN_DIR)/fault.v \
	  $(BUILD_DIR)/scan_chains.tsv $(SCAN_FAULT_CHAIN) $(SCAN_FAULT_POSITION)
	@sed -i 's#^$(BUILD_DIR)/6_final.v$$#$(SCAN_DIR)/fault.v#' $(SCAN_DIR)/design.f
endif
	$(SIM_CHECK) $(SCAN_DIR)/sim.log 3600 "SCAN PASS" scan_shift_tb $(SCAN_DEFINE) \
	  --incdir $(SCAN_DIR) $(SCAN_DIR)/cells.v.f $(SCAN_DIR)/design.f

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
# The RTL of both levels, then their netlists of XPROP_STAGE, the final ones
# unless a run before routing asks for 1_synth. The netlists are read as they
# stand, and the check fails when one is missing.
XPROP_DIR        := $(CHECK_DIR)/xprop
XPROP_STAGE      ?= 6_final
XPROP_NETLISTS   := build/tse_top/$(XPROP_STAGE).v build/tse_slice/$(XPROP_STAGE).v
SLICE_RTL        := $(shell python3 flow/design_fields.py designs/tse_slice.json files)
TOP_RTL          := $(shell python3 flow/design_fields.py designs/tse_top.json files)
XPROP_FAULT_FILE := rtl/reorder_buffer.sv

# Writes a file list, with the faulty copy in place of its RTL file when a
# fault is planted. The fault takes the reset off the slice's rd_valid.
define xprop_list
	@printf '%s\n' $(2) $(SRAM_MODEL) tb/xprop_tb.sv > $(XPROP_DIR)/$(1).f
	$(if $(filter 1,$(PLANT_FAULT)),@sed -i 's#^$(XPROP_FAULT_FILE)$$#$(XPROP_DIR)/fault/$(notdir $(XPROP_FAULT_FILE))#' $(XPROP_DIR)/$(1).f)
endef

check-xprop:
	@for file in $(XPROP_NETLISTS); do \
	  [ -f $$file ] || { echo "check-xprop: $$file is missing, build the level first" >&2; exit 1; }; \
	done
	@rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)/fault
	@md5sum $(XPROP_NETLISTS) | tee $(XPROP_DIR)/netlists.md5
ifeq ($(PLANT_FAULT),1)
	sed '/rd_valid *<= *1.b0;/d' $(XPROP_FAULT_FILE) > $(XPROP_DIR)/fault/$(notdir $(XPROP_FAULT_FILE))
	@! cmp -s $(XPROP_FAULT_FILE) $(XPROP_DIR)/fault/$(notdir $(XPROP_FAULT_FILE)) \
	  || { echo "check-xprop: the fault was not planted" >&2; exit 1; }
endif
	$(CELL_MODELS) $(XPROP_DIR)/cells.v $(TOP_RTL) $(XPROP_NETLISTS)
	$(call xprop_list,slice_rtl,$(SLICE_RTL))
	$(call xprop_list,top_rtl,$(TOP_RTL))
	@printf '%s\n' build/tse_slice/$(XPROP_STAGE).v $(SRAM_MODEL) tb/xprop_tb.sv > $(XPROP_DIR)/slice_netlist.f
	@printf '%s\n' $(XPROP_NETLISTS) $(SRAM_MODEL) tb/xprop_tb.sv > $(XPROP_DIR)/top_netlist.f
	$(SIM_CHECK) $(XPROP_DIR)/slice_rtl.log 600 "XPROP PASS" xprop_tb \
	  $(XPROP_DIR)/cells.v.f $(XPROP_DIR)/slice_rtl.f
	$(SIM_CHECK) $(XPROP_DIR)/top_rtl.log 600 "XPROP PASS" xprop_tb --define XPROP_TOP \
	  $(XPROP_DIR)/cells.v.f $(XPROP_DIR)/top_rtl.f
	$(SIM_CHECK) $(XPROP_DIR)/slice_netlist.log 600 "XPROP PASS" xprop_tb \
	  $(XPROP_DIR)/cells.v.f $(XPROP_DIR)/slice_netlist.f
	$(SIM_CHECK) $(XPROP_DIR)/top_netlist.log 600 "XPROP PASS" xprop_tb --define XPROP_TOP \
	  $(XPROP_DIR)/cells.v.f $(XPROP_DIR)/top_netlist.f

# -----------------------------------------------------------------------------
# Read round trip and deskew range in netlist simulation
# -----------------------------------------------------------------------------
# The top-level testbench's workload and skew sweep runs on the routed top with
# the slices' routed netlists, and a probe bound into each slice times its read
# port. LATENCY_STAGE=1_synth runs it on the synthesized netlists instead. The
# check fails when a netlist is missing, and builds none. Both netlists are
# copied first, so that a rebuild during the run can't mix two versions.
LATENCY_DIR   := $(CHECK_DIR)/latency
LATENCY_STAGE ?= 6_final
LATENCY_RUNS  := workload skew_sweep
LATENCY_NETLISTS := build/tse_top/$(LATENCY_STAGE).v build/tse_slice/$(LATENCY_STAGE).v
BENCH_FILES   := rtl/tse_pkg.sv $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tse_top.json'))['bench']['files']))")

check-netlist-latency:
	@for file in $(LATENCY_NETLISTS); do \
	  [ -f $$file ] || { echo "check-netlist-latency: $$file is missing, build the level first" >&2; exit 1; }; \
	done
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	cp build/tse_top/$(LATENCY_STAGE).v $(LATENCY_DIR)/tse_top.v
	cp build/tse_slice/$(LATENCY_STAGE).v $(LATENCY_DIR)/tse_slice.v
	@echo "netlists of stage $(LATENCY_STAGE)" > $(LATENCY_DIR)/netlists.md5
	@md5sum $(LATENCY_DIR)/tse_top.v $(LATENCY_DIR)/tse_slice.v | tee -a $(LATENCY_DIR)/netlists.md5
ifeq ($(PLANT_FAULT),1)
	python3 flow/check_sim.py read-fault $(LATENCY_DIR)/tse_top.v
endif
	$(CELL_MODELS) $(LATENCY_DIR)/cells.v $(LATENCY_DIR)/tse_top.v $(LATENCY_DIR)/tse_slice.v
	@printf '%s\n' $(LATENCY_DIR)/tse_top.v $(LATENCY_DIR)/tse_slice.v $(SRAM_MODEL) \
	  $(BENCH_FILES) tb/read_probe.sv > $(LATENCY_DIR)/design.f
	@status=0; \
	for run in $(LATENCY_RUNS); do \
	  $(SIM_CHECK) $(LATENCY_DIR)/$$run.log 3600 "BENCH PASS" tse_top_tb +test=$$run \
	    $(LATENCY_DIR)/cells.v.f $(LATENCY_DIR)/design.f || status=1; \
	done; \
	python3 flow/check_sim.py figures $(addprefix $(LATENCY_DIR)/,$(addsuffix .log,$(LATENCY_RUNS))) \
	  || status=1; \
	exit $$status
