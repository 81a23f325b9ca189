# =============================================================================
# views_check.mk : read-back of the hand-off views
# =============================================================================

VIEWS_BUILD     ?= build
VIEWS_DIR       := $(VIEWS_BUILD)/$(DESIGN)/views
VIEWS_LEF       ?= $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/views_check
VIEWS_FILES     := $(addprefix $(VIEWS_DIR)/$(DESIGN), .gds _slow.lib _typical.lib _fast.lib \
                     .v .spef _func.sdc _shift.sdc)
PYTHON_EXE      ?= python3

# -----------------------------------------------------------------------------
# Kit and block views
# -----------------------------------------------------------------------------
# A hardened block enters by its own hand-off views, not by the copies in the
# build folder that the parent's flow read.
VIEWS_BLOCKS    := $(foreach block,$(BLACKBOXES),$(VIEWS_BUILD)/$(block)/views/$(block))
VIEWS_KIT_LEFS  := $(TECH_LEF) $(SC_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                   $(addsuffix .lef,$(VIEWS_BLOCKS))
VIEWS_LIBS      := $(SLOW_LIBS) $(MACRO_LIBS) $(addsuffix _slow.lib,$(VIEWS_BLOCKS))

# -----------------------------------------------------------------------------
# Expected figures
# -----------------------------------------------------------------------------
# The SRAM ships no layout and stays an empty cell in every GDS.
VIEWS_EMPTY_CELLS      := fakeregfile_128x64
VIEWS_PLACED_tse_slice := tse_slice/fakeregfile_128x64=8
VIEWS_PLACED_tse_top   := tse_top/tse_slice=8 tse_slice/fakeregfile_128x64=8

# The written func SDC resolves the port budgets to 1 fs, so its slack may
# differ from the level's own constraints by rounding alone (ps).
VIEWS_SLACK_TOLERANCE  := 0.05

# The paths go to the timer on its command line, not by export, because make
# signoff calls this target for both levels from one parent, whose exported
# values would win over a sub-make's defaults.
VIEWS_ENV := VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEF=$(VIEWS_LEF) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
             VIEWS_KIT_LEFS="$(VIEWS_KIT_LEFS)" VIEWS_LIBS="$(VIEWS_LIBS)" \
             VIEWS_SLACK_TOLERANCE=$(VIEWS_SLACK_TOLERANCE)

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------
# Every part runs, the timer's parts one session each, and every row is
# printed before the target fails.
.PHONY: views-check

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR) && rm -f $(VIEWS_CHECK_DIR)/*
	@for file in $(VIEWS_FILES) $(VIEWS_LEF) $(VIEWS_KIT_LEFS) $(VIEWS_LIBS); do \
	  [ -f $$file ] || { echo "views-check: $$file is missing" >&2; exit 1; }; \
	done
	@status=0; start=$$(date +%s); \
	$(PYTHON_EXE) flow/views_check_gds.py $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_LEF) $(DESIGN) \
	  --empty $(VIEWS_EMPTY_CELLS) --placed $(VIEWS_PLACED_$(DESIGN)) 2>&1 \
	  | tee $(VIEWS_CHECK_DIR)/gds.log || status=1; \
	for part in abstract func shift own; do \
	  log=$(VIEWS_CHECK_DIR)/$$part.log; \
	  result=0; VIEWS_PART=$$part $(VIEWS_ENV) $(PNR_RUN) flow/views_check.tcl > $$log 2>&1 || result=$$?; \
	  grep "^views-check" $$log || { [ $$part = func ] || [ $$part = shift ]; } || status=1; \
	  grep -E "^Error|\[ERROR" $$log && status=1; \
	  $(LOG_GATE) $$log > /dev/null || { echo "views-check: constraints match nothing, see $$log"; status=1; }; \
	  [ $$result = 0 ] || { echo "views-check: the $$part session ended with $$result, see $$log"; status=1; }; \
	done; \
	echo "views-check $(DESIGN): $$(( $$(date +%s) - start )) s"; \
	exit $$status
