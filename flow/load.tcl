# =============================================================================
# load.tcl : views, corners and constraints for one stage
# =============================================================================

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one. The SRAM
# has a typical view alone, which serves both under a 10% derate.
define_corners slow fast
foreach lib $::env(SLOW_VIEWS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_VIEWS) {
    read_liberty -corner fast $lib
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)

# A netlist has no tracks yet: the floorplan sets the layers once it has.
if {[file extension $stage_input] eq ".odb"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}
