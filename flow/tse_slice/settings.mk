# =============================================================================
# settings.mk : tse_slice implementation settings
# =============================================================================

MACROS            := fakeregfile_128x64

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The SRAM columns set the height: four macros of 33.6 um and a 3.84 um gap,
# at 1:2. Both sides are whole multiples of 2.16 um, which is a row (0.27)
# and an M4 track (0.048) at once.
CORE_WIDTH        := 69.12
CORE_HEIGHT       := 138.24
CORE_MARGIN       := 2.16
UTILIZATION_TARGET := 54
TAP_DISTANCE      := 25
MACRO_ROW_HALO    := 1.08
HOLD_ROOM         := 2.16

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
MIN_CLOCK_LAYER   := M4
PIN_LAYER         := M5
SUPPLY_PIN_LAYER  := M6

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
SCAN_CHAINS       := 4
SCAN_ENABLE       := scan_en
SCAN_IN           := scan_in
SCAN_OUT          := scan_out
SCAN_BAND         := 4.32

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
PLACE_DENSITY     := 0.62

# CI holds the placed layout to sign-off's early checks.
EARLY_INPUT       := $(BUILD_DIR)/3_place.def

export MACROS CORE_WIDTH CORE_HEIGHT CORE_MARGIN UTILIZATION_TARGET TAP_DISTANCE MACRO_ROW_HALO
export HOLD_ROOM MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PIN_LAYER
export SUPPLY_PIN_LAYER SCAN_CHAINS SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_BAND
export PLACE_DENSITY
