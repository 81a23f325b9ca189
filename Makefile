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

# A block's own make, started from its parent, must not take over the
# parent's list of blocks from the environment.
BLACKBOXES          :=
BLOCK_LEFS          :=
BLOCK_SLOW_LIBS     :=
BLOCK_TYPICAL_LIBS  :=
BLOCK_FAST_LIBS     :=
BLOCK_GDS           :=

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
TYPICAL_VIEWS = $(TYPICAL_LIBS) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE)) DFFHQN*

export DESIGN BUILD_DIR REPORT_DIR RTL_FILES SDC_FILE SYNTH_LIBS DESIGN_CLOCKS DESIGN_RESETS
export SC_LEFS MACRO_LEFS SLOW_VIEWS FAST_VIEWS LAYOUT_DONT_USE BLACKBOXES

# Each stage logs, times itself and leaves its database behind. The fourth
# argument adds variables to the stage's environment.
define run_stage
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@start=$$(date +%s); \
	STAGE_NAME=$(1) STAGE_INPUT=$(2) $(4) $(PNR_RUN) flow/$(3).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }; \
	$(LOG_GATE) $(LOG_DIR)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_DIR)/runtime.txt
endef

.PHONY: all synth floorplan place cts grt route eco final gds views lec early check-targets image
.PHONY: ci clean model signoff signoff-audit

all: place

# -----------------------------------------------------------------------------
# Views of hardened blocks
# -----------------------------------------------------------------------------
# A level that holds hardened blocks has their builds make the abstract and
# timing views first. The sub-make decides whether they are up to date, and
# the stages here follow their dates. With BLOCK_MAKE=0 the blocks' files are
# taken as they stand and no sub-make runs, so that nothing after the build
# can write them again.
BLOCK_VIEWS  := $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_TYPICAL_LIBS) $(BLOCK_FAST_LIBS)
BLOCK_MAKE   ?= 1

FORCE:

ifeq ($(BLOCK_MAKE),1)
ifneq ($(strip $(BLOCK_VIEWS)),)
$(BLOCK_VIEWS) &: FORCE
	@for block in $(BLACKBOXES); do $(MAKE) --no-print-directory DESIGN=$$block block-views; done
endif

# The GDS waits for the views, so that two builds of one block never run
# side by side under make -j.
ifneq ($(strip $(BLOCK_GDS)),)
$(BLOCK_GDS) &: FORCE | $(BLOCK_VIEWS)
	@for block in $(BLACKBOXES); do $(MAKE) --no-print-directory DESIGN=$$block gds; done
endif
endif

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
SYNTH_STAGES  := $(BUILD_DIR)/1_synth_stages
SYNTH_HINTS   := $(BUILD_DIR)/1_synth_hints

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(DESIGN_JSON) $(BLOCK_SLOW_LIBS)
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
STAGE_COMMON := flow/load.tcl flow/save.tcl flow/checks.tcl $(SDC_FILE) flow/$(DESIGN)/settings.mk \
                $(BLOCK_VIEWS)

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(STAGE_COMMON) flow/floorplan.tcl flow/scan_replace.tcl $(wildcard flow/$(DESIGN)/*.tcl)
	$(call run_stage,2_floorplan,$<,floorplan)

place: $(PLACE_DB)

$(PLACE_DB): $(FLOORPLAN_DB) $(STAGE_COMMON) flow/place.tcl flow/scan_stitch.tcl $(wildcard flow/$(DESIGN)/*.tcl)
	$(call run_stage,3_place,$<,place)

# -----------------------------------------------------------------------------
# Clock tree, routing and final layout
# -----------------------------------------------------------------------------
CTS_DB       := $(BUILD_DIR)/4_cts.odb
GRT_DB       := $(BUILD_DIR)/5_1_grt.odb
ROUTE_DB     := $(BUILD_DIR)/5_2_route.odb
FINAL_DB     := $(BUILD_DIR)/6_final.odb
FINAL_GDS    := $(BUILD_DIR)/6_final.gds

cts: $(CTS_DB)

$(CTS_DB): $(PLACE_DB) $(STAGE_COMMON) flow/cts.tcl
	$(call run_stage,4_cts,$<,cts)

grt: $(GRT_DB)

$(GRT_DB): $(CTS_DB) $(STAGE_COMMON) flow/global_route.tcl
	$(call run_stage,5_1_grt,$<,global_route)

route: $(ROUTE_DB)

$(ROUTE_DB): $(GRT_DB) $(STAGE_COMMON) flow/detail_route.tcl
	$(call run_stage,5_2_route,$<,detail_route)

# A level whose settings ask for it gets one more round of repair on the
# routed layout's extracted wires before the finish.
ECO_DB       := $(BUILD_DIR)/5_3_eco.odb
FINAL_INPUT  := $(if $(filter 1,$(ROUTE_ECO)),$(ECO_DB),$(ROUTE_DB))

eco: $(ECO_DB)

$(ECO_DB): $(ROUTE_DB) $(STAGE_COMMON) flow/eco.tcl
	$(call run_stage,5_3_eco,$<,eco)

final: $(FINAL_DB)

$(FINAL_DB): $(FINAL_INPUT) $(STAGE_COMMON) flow/finish.tcl
	$(call run_stage,6_final,$<,finish)

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(FINAL_DB) ;

# The cell and block layouts are merged into the final DEF by KLayout. A kit
# macro without a layout (the fakeregfile) stays an empty cell.
gds: $(FINAL_GDS)

$(FINAL_GDS): $(BUILD_DIR)/6_final.def flow/gds_merge.py $(BLOCK_GDS)
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@start=$$(date +%s); \
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd out_file=$@ \
	  -rd tech_lef="$(TECH_LEF)" -rd lefs="$(SC_LEFS) $(MACRO_LEFS)" \
	  -rd gds_files="$(SC_GDS) $(BLOCK_GDS)" -rd empty_cells="$(MACROS)" \
	  > $(LOG_DIR)/6_gds.log 2>&1 || { tail -n 30 $(LOG_DIR)/6_gds.log; exit 1; }; \
	echo "6_gds $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_DIR)/runtime.txt

# -----------------------------------------------------------------------------
# Block and hand-off views
# -----------------------------------------------------------------------------
# The abstract and the three timing views that a parent level reads come from
# the database that VIEW_STAGE names, the routed one unless a run asks for the
# placed one (CI), whose views are estimates. The record changes only with
# VIEW_STAGE, so that a change of source writes the views again.
VIEW_STAGE   ?= 6_final
VIEW_DB      := $(BUILD_DIR)/$(VIEW_STAGE).odb
VIEW_RECORD  := $(BUILD_DIR)/view_stage.txt
VIEW_FILES   := $(BUILD_DIR)/$(DESIGN).lef \
                $(foreach corner,slow typical fast,$(BUILD_DIR)/$(DESIGN)_$(corner).lib)
VIEW_LIBS_slow    = $(SLOW_VIEWS)
VIEW_LIBS_typical = $(TYPICAL_VIEWS)
VIEW_LIBS_fast    = $(FAST_VIEWS)

.PHONY: block-views

block-views: $(VIEW_FILES)

$(VIEW_RECORD): FORCE
	@mkdir -p $(@D)
	@echo $(VIEW_STAGE) | cmp -s - $@ || echo $(VIEW_STAGE) > $@

$(BUILD_DIR)/$(DESIGN).lef: $(VIEW_DB) $(VIEW_RECORD) flow/views.tcl
	$(call run_stage,views_lef,$(VIEW_DB),views,VIEW_CORNER=lef VIEW_FILE=$@)

$(BUILD_DIR)/$(DESIGN)_%.lib: $(VIEW_DB) $(VIEW_RECORD) flow/views.tcl $(SDC_FILE)
	$(call run_stage,views_$*,$(VIEW_DB),views,VIEW_CORNER=$* VIEW_FILE=$@ VIEW_LIBS="$(VIEW_LIBS_$*)" SDC_FOR_VIEWS=1)

# The hand-off set in build/DESIGN/views comes from the routed database alone.
# The kit has one extraction rule set, so one SPEF serves the slow and the
# fast corner.
HANDOFF_DIR   := $(BUILD_DIR)/views
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(DESIGN), .gds .lef _slow.lib _typical.lib _fast.lib \
                   .v .spef _func.sdc _shift.sdc)

ifeq ($(VIEW_STAGE),6_final)
views: $(HANDOFF_FILES)
else
views:
	@echo "views: the hand-off set comes from 6_final, not $(VIEW_STAGE)" >&2; exit 1
endif

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/,$(notdir $(VIEW_FILES)))

$(HANDOFF_COPIES): $(HANDOFF_DIR)/%: $(BUILD_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_DB) flow/handoff.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_netlist,$(FINAL_DB),handoff,HANDOFF_VIEW=netlist VIEW_FILE=$@)

$(HANDOFF_DIR)/$(DESIGN).spef: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.spef $@

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(FINAL_DB) $(SDC_FILE) flow/handoff.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_sdc_$*,$(FINAL_DB),handoff,HANDOFF_VIEW=sdc VIEW_FILE=$@ SIGNOFF_MODE=$*)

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

EARLY_JOBS  ?= 2

early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT) -j $(EARLY_JOBS)

# The floorplan and scan targets on the placed layout (CI). With
# TARGETS_STAGE=6_final, as make signoff runs it, the threshold mix, the cell
# count and the chains come from the final layout, which must keep the placed
# floorplan, and its utilization is reported. The utilization target sizes the
# core, so its window is judged at placement in both forms.
TARGETS_STAGE ?= 3_place
TARGETS_FINAL := $(filter 6_final,$(TARGETS_STAGE))

ifeq ($(filter 3_place 6_final,$(TARGETS_STAGE)),)
check-targets:
	@echo "check-targets: TARGETS_STAGE is 3_place or 6_final, not $(TARGETS_STAGE)" >&2; exit 1
else
check-targets: $(PLACE_DB) $(if $(TARGETS_FINAL),$(BUILD_DIR)/6_final.def)
	python3 flow/check_targets.py $(DESIGN)$(if $(TARGETS_FINAL), --final-def $(BUILD_DIR)/6_final.def)
endif

# The picture is drawn large by the layout viewer and reduced by ImageMagick
# to 600 pixels and 64 colours, which keeps it near 50 KB.
image: doc/images/$(DESIGN)_placed.png doc/images/$(DESIGN)_routed.png

doc/images/$(DESIGN)_placed.png: $(BUILD_DIR)/3_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$(BUILD_DIR)/placed_full.png \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LOG_DIR)/image.log 2>&1
	convert $(BUILD_DIR)/placed_full.png -resize 600x600 -colors 64 $@

doc/images/$(DESIGN)_routed.png: $(BUILD_DIR)/6_final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$(BUILD_DIR)/routed_full.png \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LOG_DIR)/image_routed.log 2>&1
	convert $(BUILD_DIR)/routed_full.png -resize 600x600 -colors 64 $@

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Every part runs, and any failure fails the whole. The parts run side by side
# in lanes whose thread counts add up to the machine's cores. The flow lane
# takes THREADS and runs one step at a time, the early sign-off lane runs two
# sessions at a time, and the two bench lanes share the rest, two thirds of it
# to the top, whose mutant runs take longest. The top's early run starts when
# the flow lane is done and takes its threads too. The top's bench waits for
# the top's floorplan, because its sign-off configuration reads the bump
# sources that the floorplan writes.
CI_CORES        := $(shell nproc)
CI_EARLY_JOBS   := 2
CI_BENCH_JOBS   := $(shell echo $$(( $(CI_CORES) - $(THREADS) - $(CI_EARLY_JOBS) )))
CI_JOBS_top     := $(shell echo $$(( ($(CI_BENCH_JOBS) * 2 + 2) / 3 )))
CI_JOBS_slice   := $(shell echo $$(( $(CI_BENCH_JOBS) - $(CI_JOBS_top) )))
CI_JOBS_early   := $(shell echo $$(( $(CI_EARLY_JOBS) + $(THREADS) )))
CI_CHECKS       := lock,design,bench,coverage,mutants

.PHONY: ci-slice-place ci-top-floorplan ci-slice-lec ci-slice-early ci-top-early
.PHONY: ci-bench-slice ci-bench-top

ci:
	$(MAKE) -k -j$(CI_CORES) --output-sync=target \
	  ci-slice-lec ci-top-early ci-bench-slice ci-bench-top

# Bench lanes
ci-bench-slice:
	signoff run signoff/tse_slice.toml --only $(CI_CHECKS) -j $(CI_JOBS_slice) --out build/signoff/ci-slice

ci-bench-top: ci-top-floorplan
	signoff run signoff/tse_top.toml --only $(CI_CHECKS) -j $(CI_JOBS_top) --out build/signoff/ci-top

# Flow lane
ci-slice-place:
	$(MAKE) DESIGN=tse_slice place

# The top is taken to its floorplan on views of the placed slice, which are
# estimates.
ci-top-floorplan: ci-slice-place
	$(MAKE) DESIGN=tse_top VIEW_STAGE=3_place floorplan

ci-slice-lec: ci-top-floorplan
	$(MAKE) DESIGN=tse_slice lec check-targets

# Early sign-off lane. The top's runs on its synthesized netlist, because on
# the placed top it took longer than the whole of CI may.
ci-slice-early: ci-slice-place
	$(MAKE) DESIGN=tse_slice EARLY_JOBS=$(CI_EARLY_JOBS) early

ci-top-early: ci-slice-lec ci-slice-early
	$(MAKE) DESIGN=tse_top VIEW_STAGE=3_place EARLY_JOBS=$(CI_JOBS_early) early

# -----------------------------------------------------------------------------
# Full sign-off of both levels, outside CI
# -----------------------------------------------------------------------------
# The slice is built first. Its sign-off run then goes side by side with the
# top's build, which takes the slice's files as they stand (BLOCK_MAKE=0) and
# so can't write them again. The top's run starts once the slice's has ended,
# because its levels check reads that run, and the own checks go side by side
# with it. Every own check reads the final netlists or layouts. The scan
# shift and the four-state check simulate each level's 6_final.v, with the
# slice's in the top's runs, the latency check and flat timing read the final
# netlists of both levels, and the floorplan check takes the threshold mix,
# the cells and the chains from 6_final.def and the floorplan that placement
# fixed from 3_place.def. The files of both levels are summed before any run
# reads them and checked after the last step, so that a file written again in
# between fails the build. A failed sign-off run or own check does not stop
# the others, so that one build gives every verdict, and the target fails at
# the end with the list of what failed. Each run's output is kept in
# build/signoff/*.log.
SIGNOFF_SUMS   := build/signoff_files.md5
SIGNOFF_LOGS   := build/signoff
SIGNOFF_JOBS   := $(shell echo $$(( $(CI_CORES) - $(THREADS) )))
LEVEL_FILES     = $(addprefix build/$(1)/,1_synth.v 3_place.v 3_place.def scan_chains.tsv 6_final.v 6_final.def 6_final.spef \
                    6_final.gds $(1).lef $(foreach corner,slow typical fast,$(1)_$(corner).lib))
OWN_CHECKS     := "$(MAKE) DESIGN=tse_slice BLOCK_MAKE=0 check-scan" \
                  "$(MAKE) DESIGN=tse_top BLOCK_MAKE=0 check-scan" \
                  "$(MAKE) BLOCK_MAKE=0 check-xprop" \
                  "$(MAKE) BLOCK_MAKE=0 check-netlist-latency" \
                  "$(MAKE) DESIGN=tse_top BLOCK_MAKE=0 check-flat" \
                  "$(MAKE) DESIGN=tse_slice BLOCK_MAKE=0 views-check" \
                  "$(MAKE) DESIGN=tse_top BLOCK_MAKE=0 views-check"

# run_logged NAME, COMMAND: runs the command with its output in NAME.log and
# its exit status in NAME.status.
# The recipes run under -e, so the status is taken on both branches.
run_logged = { $(2) && echo 0 > $(SIGNOFF_LOGS)/$(1).status || echo $$? > $(SIGNOFF_LOGS)/$(1).status; } \
               > $(SIGNOFF_LOGS)/$(1).log 2>&1

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.status $(SIGNOFF_SUMS)
	$(MAKE) DESIGN=tse_slice gds views
	$(MAKE) DESIGN=tse_slice TARGETS_STAGE=6_final check-targets
	md5sum $(call LEVEL_FILES,tse_slice) > $(SIGNOFF_SUMS)
	@echo "signoff: slice run and top build side by side"; \
	( $(call run_logged,run_slice,signoff run signoff/tse_slice.toml -j $(SIGNOFF_JOBS)) ) & \
	slice_run=$$!; \
	{ $(MAKE) DESIGN=tse_top BLOCK_MAKE=0 gds views && \
	  $(MAKE) DESIGN=tse_top BLOCK_MAKE=0 TARGETS_STAGE=6_final check-targets; } \
	  && echo 0 > $(SIGNOFF_LOGS)/build_top.status || echo $$? > $(SIGNOFF_LOGS)/build_top.status; \
	wait $$slice_run; \
	md5sum $(call LEVEL_FILES,tse_top) >> $(SIGNOFF_SUMS)
	@echo "signoff: top run and own checks side by side"; \
	( $(call run_logged,run_top,signoff run signoff/tse_top.toml -j $(SIGNOFF_JOBS)) ) & \
	top_run=$$!; \
	number=0; \
	for step in $(OWN_CHECKS); do \
	  number=$$((number + 1)); \
	  echo "signoff: $$step"; \
	  $(call run_logged,own_$$number,$$step); \
	  tail -n 3 $(SIGNOFF_LOGS)/own_$$number.log; \
	done; \
	wait $$top_run
	@failed=""; \
	for name in run_slice build_top run_top $(foreach n,1 2 3 4 5 6 7,own_$(n)); do \
	  [ -f $(SIGNOFF_LOGS)/$$name.status ] || failed="$$failed\n  $$name did not end"; \
	done; \
	for log in $(SIGNOFF_LOGS)/*.status; do \
	  name=$$(basename $$log .status); \
	  where=$(SIGNOFF_LOGS)/$$name.log; [ -f $$where ] || where="the output above"; \
	  [ "$$(cat $$log)" = 0 ] || failed="$$failed\n  $$name (see $$where)"; \
	done; \
	grep -h "^SIGNOFF" $(SIGNOFF_LOGS)/run_slice.log $(SIGNOFF_LOGS)/run_top.log || failed="$$failed\n  a run gave no verdict"; \
	md5sum --check --quiet $(SIGNOFF_SUMS) || failed="$$failed\n  files written again after the build"; \
	if [ -n "$$failed" ]; then printf "signoff: failed:$$failed\n" >&2; exit 1; fi

# The top's timing audit alone, on the files that the top's build left.
signoff-audit:
	signoff run signoff/tse_top.toml --only clocks,sdc,constrained,exceptions -j 2 \
	  --out build/signoff/audit

# -----------------------------------------------------------------------------
# Protocol models, outside CI
# -----------------------------------------------------------------------------
# Needs the Debian package rumur.
model:
	model/murphi/run_models.sh build/model

clean:
	rm -rf $(BUILD_DIR)

include flow/checks.mk
include flow/flat.mk
include flow/views_check.mk
