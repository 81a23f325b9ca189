# =============================================================================
# floorplan.tcl : outline, macros, taps, power grid, pins and scan flops
# =============================================================================

source flow/load.tcl
set design_dir flow/$::env(DESIGN)

# -----------------------------------------------------------------------------
# Outline and macros
# -----------------------------------------------------------------------------
source $design_dir/floorplan.tcl
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_ROW_HALO) \
    -halo_width_y $::env(MACRO_ROW_HALO)

# -----------------------------------------------------------------------------
# Power grid and pins
# -----------------------------------------------------------------------------
source $design_dir/pdn.tcl
source $design_dir/pins.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
source flow/scan_replace.tcl
global_connect

report_design_area
source flow/save.tcl
