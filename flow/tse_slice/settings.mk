# =============================================================================
# settings.mk : tse_slice implementation settings
# =============================================================================

MACROS            := fakeregfile_128x64

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Each buffer is one row of four SRAMs, 33.6 um high, along the north or the
# south edge. The core holds the placed area at 54% and 1:2. Both sides are
# whole multiples of 2.16 um, which is a row (0.27) and an M4 track (0.048)
# at once. The hold room is shared by the two SRAMs whose pins face each
# other across one channel.
CORE_WIDTH        := 58.32
CORE_HEIGHT       := 116.64
CORE_MARGIN       := 2.16
UTILIZATION_TARGET := 54
TAP_DISTANCE      := 25
MACRO_ROW_HALO    := 1.08
HOLD_ROOM         := 4.32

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

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# Skew and margins in ps. The hold margin covers the few ps by which flat
# timing of the whole block reads hold inside the slice worse than the slice
# alone.
CTS_ROOT_BUFFER   := BUFx16f_ASAP7_75t_L
CTS_BUFFERS       := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MACRO_BUFFER  := BUFx12f_ASAP7_75t_L
CTS_MAX_SKEW      := 30
CTS_CLUSTER_SIZE  := 24
CTS_CLUSTER_DIAMETER := 25
SETUP_MARGIN      := 20
HOLD_MARGIN       := 10

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------
ROUTING_ADJUSTMENT := 0.25
FILL_CELLS        := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

export MACROS CORE_WIDTH CORE_HEIGHT CORE_MARGIN UTILIZATION_TARGET TAP_DISTANCE MACRO_ROW_HALO
export HOLD_ROOM MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PIN_LAYER
export SUPPLY_PIN_LAYER SCAN_CHAINS SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_BAND
export PLACE_DENSITY CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_MAX_SKEW CTS_CLUSTER_SIZE
export CTS_CLUSTER_DIAMETER SETUP_MARGIN HOLD_MARGIN ROUTING_ADJUSTMENT FILL_CELLS
