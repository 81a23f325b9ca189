# =============================================================================
# flat.mk : flat timing and clock targets across the levels
# =============================================================================

FLAT_DIR         ?= $(BUILD_DIR)/flat
FLAT_CORNERS     := slow fast

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The final netlist and SPEF of the level and of each hardened block in it. A
# level without blocks is timed alone, which for the slice must repeat its own
# sign-off slack.
FLAT_NETLISTS    := $(BUILD_DIR)/6_final.v $(foreach block,$(BLACKBOXES),build/$(block)/6_final.v)
FLAT_SPEF        := $(BUILD_DIR)/6_final.spef
FLAT_BLOCK_SPEFS := $(foreach block,$(BLACKBOXES),$(block) build/$(block)/6_final.spef)

# PLANT_FAULT=1 names a level SPEF that does not exist, which must fail.
ifeq ($(PLANT_FAULT),1)
FLAT_SPEF        := $(FLAT_DIR)/planted_missing.spef
endif

# The kit macros inside the blocks, which the top's settings don't name.
FLAT_MACROS      := fakeregfile_128x64
FLAT_LIBS_slow    = $(SLOW_LIBS) $(foreach macro,$(FLAT_MACROS),$(LIB_DIR)/$(macro).lib)
FLAT_LIBS_fast    = $(FAST_LIBS) $(foreach macro,$(FLAT_MACROS),$(LIB_DIR)/$(macro).lib)

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
# Clock insertion in ps for each clock of the level, and skew in ps across
# every register and macro of the whole block.
FLAT_INSERTION_tse_top   := clk_core=595 clk_cfg=714
FLAT_INSERTION_tse_slice := clk_core=595
FLAT_SKEW                := 100

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# One session for each corner. Both run, and the verdict reads what they left.
.PHONY: check-flat

check-flat:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/flat_*.rpt
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  start=$$(date +%s); \
	  FLAT_DESIGN=$(DESIGN) FLAT_CORNER=$$corner FLAT_DIR=$(FLAT_DIR) \
	  FLAT_LIBS_slow="$(FLAT_LIBS_slow)" FLAT_LIBS_fast="$(FLAT_LIBS_fast)" \
	  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEF=$(FLAT_SPEF) FLAT_BLOCKS="$(FLAT_BLOCK_SPEFS)" \
	  FLAT_SDC=$(SDC_FILE) FLAT_MACROS="$(FLAT_MACROS)" \
	  $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/flat_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLAT_DIR)/flat_$$corner.log; status=1; }; \
	  echo "flat_$$corner $$(( $$(date +%s) - start )) s"; \
	done; \
	python3 flow/check_flat.py --skew $(FLAT_SKEW) \
	  $(foreach limit,$(FLAT_INSERTION_$(DESIGN)),--insertion $(limit)) \
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(corner).rpt) || status=1; \
	exit $$status
