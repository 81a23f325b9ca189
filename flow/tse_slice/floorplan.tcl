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
# Each buffer is a 2 x 2 array: bank by address bit 7, and the low (63:0) and
# high (127:64) halves of the word side by side. The low halves stand in the
# west column, mirrored so that their pins face east, and the high halves in
# the east column, so every pin edge faces the logic in the middle. The deskew
# buffer fills the north half next to the line input and the reorder buffer
# the south half next to the read port, bank 0 at the core edge.
set core [ord::get_db_core]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]

set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $srams] != 8} {
    error "floorplan: [llength $srams] SRAMs found, 8 expected"
}

foreach sram $srams {
    set name [get_full_name $sram]
    if {![regexp {^u_(deskew|reorder)\.u_ram_b([01])_(lo|hi)\.} $name -> buffer bank half]} {
        error "floorplan: $name is no bank or half of a buffer"
    }
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]

    if {$half eq "lo"} {
        set x $west
        set orient MY
    } else {
        set x [expr {$east - $width}]
        set orient R0
    }
    if {$buffer eq "deskew"} {
        set y [expr {$north - ($bank + 1) * $height}]
    } else {
        set y [expr {$south + $bank * $height}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# -----------------------------------------------------------------------------
# Room for hold buffers
# -----------------------------------------------------------------------------
# Each SRAM has 80 timed inputs and needs about five hold buffers on each, so
# a column of four takes some 117 um2 of buffers. A soft blockage beyond the
# row halo keeps that strip free in global placement, and repair fills it.
set halo $::env(MACRO_ROW_HALO)
set room $::env(HOLD_ROOM)
create_blockage -soft -region [list [expr {$west + $width + $halo}] $south \
    [expr {$west + $width + $halo + $room}] $north]
create_blockage -soft -region [list [expr {$east - $width - $halo - $room}] $south \
    [expr {$east - $width - $halo}] $north]
