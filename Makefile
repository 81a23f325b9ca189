# =============================================================================
# Makefile : Barreleye-TSE implementation flow and checks
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

DESIGN       ?= tse_slice
BUILD_DIR    := build/$(DESIGN)
REPORT_DIR   := $(BUILD_DIR)/reports
LOG_DIR      := $(BUILD_DIR)/logs

include tools/tools.mk
include flow/kit.mk
include flow/$(DESIGN)/settings.mk

# -----------------------------------------------------------------------------
# Design sources
# -----------------------------------------------------------------------------
# The RTL list is the one that sign-off reads from the design description.
DESIGN_JSON  := designs/$(DESIGN).json
RTL_FILES    := $(shell python3 flow/design_fields.py $(DESIGN_JSON) files)
DESIGN_CLOCKS := $(shell python3 flow/design_fields.py $(DESIGN_JSON) clocks)
DESIGN_RESETS := $(shell python3 flow/design_fields.py $(DESIGN_JSON) resets)
SDC_FILE     := constraints/$(DESIGN).sdc

SYNTH_LIBS   := $(SLOW_VIEWS)
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE)) DFFHQN*

export DESIGN BUILD_DIR REPORT_DIR RTL_FILES SDC_FILE SYNTH_LIBS DESIGN_CLOCKS DESIGN_RESETS
export SC_LEFS MACRO_LEFS SLOW_VIEWS FAST_VIEWS LAYOUT_DONT_USE BLACKBOXES

# Each stage logs, times itself and leaves its database behind.
define run_stage
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@start=$$(date +%s); \
	STAGE_NAME=$(1) STAGE_INPUT=$(2) $(PNR_RUN) flow/$(3).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }; \
	$(LOG_GATE) $(LOG_DIR)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_DIR)/runtime.txt
endef

.PHONY: all synth floorplan place lec early check-targets image ci ci-flow-slice ci-flow-top clean model

all: place

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
SYNTH_STAGES  := $(BUILD_DIR)/1_synth_stages
SYNTH_HINTS   := $(BUILD_DIR)/1_synth_hints

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(DESIGN_JSON)
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@rm -rf $(SYNTH_STAGES) $(SYNTH_HINTS)
	@start=$$(date +%s); \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(SYNTH_STAGES) SYNTH_HINTS=$(SYNTH_HINTS) $(SYNTH_RUN) > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_DIR)/runtime.txt

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------
FLOORPLAN_DB := $(BUILD_DIR)/2_floorplan.odb
PLACE_DB     := $(BUILD_DIR)/3_place.odb
STAGE_COMMON := flow/load.tcl flow/save.tcl flow/checks.tcl $(SDC_FILE) flow/$(DESIGN)/settings.mk

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(STAGE_COMMON) flow/floorplan.tcl flow/scan_replace.tcl $(wildcard flow/$(DESIGN)/*.tcl)
	$(call run_stage,2_floorplan,$<,floorplan)

place: $(PLACE_DB)

$(PLACE_DB): $(FLOORPLAN_DB) $(STAGE_COMMON) flow/place.tcl flow/scan_stitch.tcl $(wildcard flow/$(DESIGN)/*.tcl)
	$(call run_stage,3_place,$<,place)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL, scan held off.
lec: $(PLACE_DB)
	@start=$$(date +%s); \
	$(LEC_RUN) $(DESIGN) $(BUILD_DIR)/3_place.v $(SYNTH_HINTS) $(BUILD_DIR)/lec > $(LOG_DIR)/lec.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/lec.log; exit 1; }; \
	echo "lec $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_DIR)/runtime.txt

# Constraints and taps at sign-off's early level, on the placed layout of a
# level that CI places (EARLY_INPUT in its settings) and on the netlist of
# any other.
EARLY_INPUT ?= $(SYNTH_NETLIST)

$(BUILD_DIR)/3_place.def $(BUILD_DIR)/3_place.v: $(PLACE_DB) ;

early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT)

check-targets: $(PLACE_DB)
	python3 flow/check_targets.py $(DESIGN)

image: doc/images/$(DESIGN)_placed.png

doc/images/$(DESIGN)_placed.png: $(PLACE_DB) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/3_place.def IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LOG_DIR)/image.log 2>&1

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Every part runs, and any failure fails the whole.
ci:
	$(MAKE) -k ci-bench-slice ci-bench-top ci-flow-slice ci-flow-top

ci-bench-%:
	signoff run signoff/tse_$*.toml --only lock,design,bench --out build/signoff/ci-$*

ci-flow-slice:
	$(MAKE) DESIGN=tse_slice place lec check-targets early

ci-flow-top:
	$(MAKE) DESIGN=tse_top synth early

# -----------------------------------------------------------------------------
# Protocol models, outside CI
# -----------------------------------------------------------------------------
# Needs the Debian package rumur.
model:
	model/murphi/run_models.sh build/model

clean:
	rm -rf $(BUILD_DIR)
