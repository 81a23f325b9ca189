# =============================================================================
# floorplan.tcl : tse_top outline, slice rows and channels
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SLICE_CELL)} {
        continue
    }
    if {![regexp {u_slice([0-7])$} [$inst getName] -> index]} {
        error "slice instance [$inst getName] is not named u_slice0 to u_slice7"
    }
    dict set slices $index $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    error "expected u_slice0 to u_slice7, found [dict size $slices] slices"
}

set slice_master [[dict get $slices 0] getMaster]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Grid steps
# -----------------------------------------------------------------------------
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(SITE)] ne "NULL"} {
        set site [$lib findSite $::env(SITE)]
    }
}
if {$site eq "NULL"} {
    error "site $::env(SITE) is not in the libraries"
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Slice columns step by 0.432 um, a whole number of sites (0.054) and of M5
# tracks (0.048), so that every slice's edge pins land on the top's tracks.
set column_step 0.432

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set margin  $::env(CORE_MARGIN)
set west    $::env(WEST_STRIP)
set east    $::env(EAST_STRIP)
set edge    $::env(EDGE_STRIP)
set spine   $::env(SPINE_HEIGHT)
set channel $::env(CHANNEL_WIDTH)

set column_pitch [snap_up [expr {$slice_width + $channel}] $column_step]
set first_column [snap_up [expr {$margin + $west}] $column_step]
set last_column  [expr {$first_column + 3 * $column_pitch}]
set core_right   [expr {$margin + [snap_up [expr {$last_column + $slice_width + $east - $margin}] $site_width]}]

set south_row   [expr {$margin + [snap_up $edge $row_height]}]
set north_row   [expr {$margin + [snap_up [expr {$south_row - $margin + $slice_height + $spine}] $row_height]}]
set core_top    [expr {$margin + [snap_up [expr {$north_row - $margin + $slice_height + $edge}] $row_height]}]

set die_width  [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]

initialize_floorplan -site $::env(SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin $core_right $core_top]

# -----------------------------------------------------------------------------
# Slice placement
# -----------------------------------------------------------------------------
# The north row faces its line pins to the north edge. The south row is
# mirrored, so that its line pins face the south edge and its read ports face
# the spine like those of the north row.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$first_column + $column * $column_pitch}]
    foreach {index y orient} [list $column $north_row R0 [expr {$column + 4}] $south_row MX] {
        set inst [dict get $slices $index]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}

foreach index [lsort -integer [dict keys $slices]] {
    set box [[dict get $slices $index] getBBox]
    puts [format "floorplan: u_slice%d at %.3f %.3f to %.3f %.3f" $index \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
# The channels between slices are plain routing channels: the row pieces left
# in them after the cut around the slices are removed, so no cell lands there.
set halo $::env(MACRO_ROW_HALO)
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x $halo -halo_width_y $halo

set channels {}
for {set column 0} {$column < 3} {incr column} {
    set left  [expr {$first_column + $column * $column_pitch + $slice_width}]
    set right [expr {$first_column + ($column + 1) * $column_pitch}]
    lappend channels [list $left $right]
}

set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_left  [expr {[$box xMin] / double($dbu)}]
    set row_right [expr {[$box xMax] / double($dbu)}]
    foreach span $channels {
        lassign $span left right
        if {$row_left >= $left - 1e-3 && $row_right <= $right + 1e-3} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}

puts [format "floorplan: die %.3f x %.3f um, core margin %.2f um" $die_width $die_height $margin]
puts [format "floorplan: slice %.3f x %.3f um, column pitch %.3f um, channel %.3f um" \
    $slice_width $slice_height $column_pitch [expr {$column_pitch - $slice_width}]]
puts [format "floorplan: spine %.3f to %.3f um, %d channel row pieces removed" \
    [expr {$south_row + $slice_height}] $north_row $removed]
