# =============================================================================
# floorplan.tcl : slice outline and SRAM placement
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# Each buffer is a 2 x 2 array (bank by address bit 7, bits 63:0 in the lo
# and 127:64 in the hi macros) laid out as one row of four. The deskew row
# stands along the north edge next to the line input and the reorder row
# along the south edge next to the read port. In each row the two lo macros
# and the two hi macros form pairs whose pin edges face each other across one
# channel, so that both banks of a half share its write data and its read
# select. West to east the row is b0_lo (mirrored), b1_lo, b0_hi (mirrored)
# and b1_hi, with the outer macros flush with the core's side edges.
set core [ord::get_db_core]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_ROW_HALO)
set room $::env(HOLD_ROOM)
set channel [expr {2 * $halo + $room}]

set srams [get_cells -filter "ref_name == $::env(MACROS)" *]
if {[llength $srams] != 8} {
    error "floorplan: [llength $srams] SRAMs found, 8 expected"
}

# The inner macro of each pair is moved by up to half an M5 pitch, so that
# its pin edge has the same M5 track phase as the outer macro of its
# orientation. With an M5 track 4 nm inside the pin edge of b1_lo, its V4 vias
# hung over the channel, and the router left 544 spacing faults there.
set master [[[ord::get_db_block] findInst [get_full_name [lindex $srams 0]]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]

set outer_west $west
set outer_east [expr {$east - $width}]
set inner_west [expr {$outer_east - $pitch * round(($outer_east - $west - $width - $channel) / $pitch)}]
set inner_east [expr {$outer_west + $pitch * round(($east - 2 * $width - $channel - $outer_west) / $pitch)}]
set slot_x [dict create b0_lo $outer_west b1_lo $inner_west b0_hi $inner_east b1_hi $outer_east]

foreach sram $srams {
    set name [get_full_name $sram]
    if {![regexp {^u_(deskew|reorder)\.u_ram_(b[01]_(?:lo|hi))\.} $name -> buffer part]} {
        error "floorplan: $name is no bank or half of a buffer"
    }
    set x [dict get $slot_x $part]
    set orient [expr {[string match b0_* $part] ? "MY" : "R0"}]
    if {$buffer eq "deskew"} {
        set y [expr {$north - $height}]
    } else {
        set y $south
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# -----------------------------------------------------------------------------
# Room for hold buffers
# -----------------------------------------------------------------------------
# Each SRAM has 80 timed inputs and needs about five hold buffers on each,
# some 35 um2 of buffers. A soft blockage in each channel, beyond the row
# halo of both macros, keeps the channel free in global placement, and hold
# repair fills it.
foreach y [list $south [expr {$north - $height}]] {
    foreach {pins_east pins_west} [list [expr {$outer_west + $width}] $inner_west \
                                       [expr {$inner_east + $width}] $outer_east] {
        create_blockage -soft -region [list [expr {$pins_east + $halo}] $y \
            [expr {$pins_west - $halo}] [expr {$y + $height}]]
    }
}
