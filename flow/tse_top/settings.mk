# =============================================================================
# settings.mk : tse_top implementation settings
# =============================================================================

# The SRAMs sit inside the slices, so the top has no kit macros of its own.
MACROS            :=

# -----------------------------------------------------------------------------
# Slice views
# -----------------------------------------------------------------------------
# The slice's own build writes these from its routed database, or from its
# placed one when VIEW_STAGE asks for that.
SLICE_CELL        := tse_slice
BLACKBOXES        := tse_slice
BLOCK_LEFS        := build/tse_slice/tse_slice.lef
BLOCK_SLOW_LIBS   := build/tse_slice/tse_slice_slow.lib
BLOCK_TYPICAL_LIBS := build/tse_slice/tse_slice_typical.lib
BLOCK_FAST_LIBS   := build/tse_slice/tse_slice_fast.lib
BLOCK_GDS         := build/tse_slice/6_final.gds

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Sizes in um, derived in the floorplan document. The die follows from the
# slice's LEF and these strips. Strips and spine are row areas, and the core
# margin lies outside them.
CORE_MARGIN       := 1.08
WEST_STRIP        := 10.0
EAST_STRIP        := 72.0
EDGE_STRIP        := 5.0
SPINE_HEIGHT      := 66.0
CHANNEL_WIDTH     := 10.0
TAP_DISTANCE      := 25
MACRO_ROW_HALO    := 1.0

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# M8 and M9 carry power alone, and over a slice only M7 is free.
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_LAYER   := M4
PIN_LAYER         := M5
SUPPLY_PIN_LAYER  := M9

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# One chain for each slice, which the top's own flops extend.
SCAN_CHAINS       := 8
SCAN_ENABLE       := scan_en
SCAN_IN           := scan_in
SCAN_OUT          := scan_out
SCAN_BAND         := 4.32
SCAN_OUT_GATE     := AND2x2_ASAP7_75t_$(PRIMARY_SUFFIX)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
PLACE_DENSITY     := 0.55

# The spine and the east strip are sized for the top's cells at 55%. The
# targets check holds the placed cells of each within 15 points of that.
UTILIZATION_TARGET := 55
UTILIZATION_WINDOW := 15

# The owner map's guide box is sized for its cells at this density. The
# strips beside the slices are held to this share of their rows (percent)
# during global placement.
MAP_GUIDE_DENSITY := 0.55
STRIP_GUIDE_DENSITY := 20

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# Skew and margins in ps. The slices stay on the tree as sinks, and the tree
# builder balances their clock pins against the top's registers by the
# insertion delay that the slice's timing views give.
# The tree is built of SLVT buffers. With LVT ones its registers sat at 602
# to 636 ps at the slow corner, over the 595 ps insertion limit, and with
# SLVT at 467 to 504 ps (run 014).
CTS_ROOT_BUFFER   := BUFx16f_ASAP7_75t_SL
CTS_BUFFERS       := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_MACRO_BUFFER  := BUFx12f_ASAP7_75t_SL
CTS_MAX_SKEW      := 40
CTS_CLUSTER_SIZE  := 24
CTS_CLUSTER_DIAMETER := 25
SETUP_MARGIN      := 20
HOLD_MARGIN       := 5

# clk_cfg is clocked at the mean arrival of the clk_core registers.
CTS_ALIGN_CLOCKS  := clk_cfg:clk_core

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------
ROUTING_ADJUSTMENT := 0.25

# The routed layout is repaired by cell sizes on its extracted wires
# (ROUTE_ECO): run 022's routed top left four buffer inputs up to 351 ps
# against the 320 ps slew limit, and run 023's first layout a broadcast
# 45.9 ps late, on nets over the slices that routed longer than their global
# route. The stage sizes up the drivers of slew misses and cells on late
# paths, adds no buffer, and routes again only what moved.
ROUTE_ECO         := 1
FILL_CELLS        := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

export MACROS SLICE_CELL BLACKBOXES BLOCK_LEFS BLOCK_SLOW_LIBS BLOCK_TYPICAL_LIBS BLOCK_FAST_LIBS
export BLOCK_GDS
export CORE_MARGIN WEST_STRIP EAST_STRIP EDGE_STRIP SPINE_HEIGHT CHANNEL_WIDTH
export TAP_DISTANCE MACRO_ROW_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export MIN_CLOCK_LAYER PIN_LAYER SUPPLY_PIN_LAYER SCAN_CHAINS SCAN_ENABLE
export SCAN_IN SCAN_OUT SCAN_OUT_GATE SCAN_BAND PLACE_DENSITY MAP_GUIDE_DENSITY STRIP_GUIDE_DENSITY CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER
export CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_MARGIN HOLD_MARGIN CTS_ALIGN_CLOCKS
export ROUTING_ADJUSTMENT FILL_CELLS
