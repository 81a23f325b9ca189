# =============================================================================
# tools.mk : tool names, options and thread count
# =============================================================================

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr
SIM_TOOL    ?= poppy
LEC_TOOL    ?= eqcheck

# Every heavy job runs at this count, so that repeated runs give the same
# netlist and layout.
THREADS     := 4

# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
SYNTH_RUN   = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN     = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
LEC_RUN     = tools/lec.sh
LOG_GATE    = tools/log_gate.sh
SIM_RUN     = $(SIM_TOOL) sim

# The tree builder balances to this bound, and without it spends skew on
# timing. CTS_MAX_SKEW (ps) comes from the level's settings.
CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW)

export SYNTH_TOOL LEC_TOOL THREADS CTS_TOOL_OPTIONS

.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(LEC_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done
