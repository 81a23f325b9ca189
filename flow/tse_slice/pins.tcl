# =============================================================================
# pins.tcl : slice pin edges
# =============================================================================

# The line input enters from the north, where the top's line ports are, and
# every other pin faces the spine on the south edge. The clock pin sits at the
# centre of the south edge, where the spine's tree drops into the slice.

set block [ord::get_db_block]
set die [$block getDieArea]
set layer $::env(PIN_LAYER)

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
place_pin -pin_name clk_core -layer $layer -location [list $centre 0] -force_to_die_boundary

# -----------------------------------------------------------------------------
# Edges
# -----------------------------------------------------------------------------
set line_pins {}
set spine_pins {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || $name eq "clk_core"} {
        continue
    }
    if {[string match line_* $name]} {
        lappend line_pins $name
    } else {
        lappend spine_pins $name
    }
}
set_io_pin_constraint -pin_names $line_pins -region top:*
set_io_pin_constraint -pin_names $spine_pins -region bottom:*

place_pins -hor_layers $::env(MAX_ROUTING_LAYER) -ver_layers $layer \
    -corner_avoidance $::env(CORE_MARGIN) -min_distance 2 -min_distance_in_tracks
