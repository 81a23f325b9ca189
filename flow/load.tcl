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

# Behind the clock tree the port budgets count from the mean arrival at the
# registers, which the constraints find once ::clock_tree_built is set.
set tree_built [regexp {/[4-6]_[^/]*$} $stage_input]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)

# The platform prices clock wires at 51 ohm/um. The tree runs on M5 and above,
# where it is 19, so the estimate takes M5 for clocks.
set_wire_rc -clock -layer M5

# A netlist has no tracks yet: the floorplan sets the layers once it has.
if {[file extension $stage_input] eq ".odb"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}
