# =============================================================================
# place_guides.tcl : owner map box and strip densities
# =============================================================================

# The owner map is written from the register bridge in the west strip, and the
# placer drew a third of its flops into that strip, the most congested place
# of the top (runs 013, 014 and 017). The map, with the logic that only feeds
# it, is held to a box in the middle of the spine, beside its lane list
# reader. The map checker, which scans the same map, joins it: left free, the
# placer spread it over the west, north and south strips around the first
# slice (about 620 of its 1,320 cells in run 023), and the clock branches that
# reached it there came up to 73 ps after the median register, which took the
# whole block's skew to 100.8 ps against 100 ps. The strips beside the slices
# are kept at a low density, because the placer keeps every other cell out of
# the box and would push them there, and wires leave those strips only past
# the ends of the slice rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Members
# -----------------------------------------------------------------------------
# The map's and the map checker's cells, and every cell whose outputs reach
# only them.
set map_patterns {u_read_path.u_owner_map.* u_read_path.u_map_checker.*}
set member_cache [dict create]

proc is_register {master} {
    regexp {^(SDFH|DFF|ICG)} [$master getName]
}

proc feeds_only_map {inst} {
    global map_patterns member_cache
    set name [$inst getName]
    if {[dict exists $member_cache $name]} {
        return [dict get $member_cache $name]
    }
    set master [$inst getMaster]
    foreach pattern $map_patterns {
        if {[string match $pattern $name]} {
            dict set member_cache $name 1
            return 1
        }
    }
    if {[$master isBlock] || [is_register $master]} {
        dict set member_cache $name 0
        return 0
    }

    dict set member_cache $name 0
    set loads 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set net [$term getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            incr loads
            if {![feeds_only_map [$load getInst]]} {
                return 0
            }
        }
    }
    dict set member_cache $name [expr {$loads > 0}]
    return [expr {$loads > 0}]
}

set members {}
set member_area 0.0
foreach inst [$block getInsts] {
    if {[feeds_only_map $inst]} {
        lappend members $inst
        set master [$inst getMaster]
        set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {![llength $members]} {
    error "place guides: no cell matches $map_patterns"
}

# -----------------------------------------------------------------------------
# Box
# -----------------------------------------------------------------------------
# Full spine height, centred on the spine, wide enough for the members at
# the guide density.
set south_top {}
set north_bottom {}
set west_end {}
set east_end {}
set row_bottom {}
set row_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SLICE_CELL)} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        lappend south_top [$box yMax]
    } else {
        lappend north_bottom [$box yMin]
    }
    lappend west_end [$box xMin]
    lappend east_end [$box xMax]
    lappend row_bottom [$box yMin]
    lappend row_top [$box yMax]
}
set low    [tcl::mathfunc::max {*}$south_top]
set high   [tcl::mathfunc::min {*}$north_bottom]
set centre [expr {([tcl::mathfunc::min {*}$west_end] + [tcl::mathfunc::max {*}$east_end]) / 2}]

set density $::env(MAP_GUIDE_DENSITY)
set spine_height [expr {($high - $low) / double($dbu)}]
set width [expr {$member_area / $density / $spine_height}]
set left  [expr {round($centre - $width * $dbu / 2)}]
set right [expr {round($centre + $width * $dbu / 2)}]

set region [odb::dbRegion_create $block owner_map_guide]
odb::dbBox_create $region $left $low $right $high
set group [odb::dbGroup_create $region owner_map_guide]
foreach inst $members {
    $group addInst $inst
}

# -----------------------------------------------------------------------------
# Strips
# -----------------------------------------------------------------------------
# The west strip beside the slice rows and the spine, and the north and south
# strips along the slice rows.
set core [$block getCoreArea]
set slice_west   [tcl::mathfunc::min {*}$west_end]
set slice_east   [tcl::mathfunc::max {*}$east_end]
set slice_bottom [tcl::mathfunc::min {*}$row_bottom]
set slice_top    [tcl::mathfunc::max {*}$row_top]
set strips [list \
    west  [list [$core xMin] $slice_bottom $slice_west $slice_top] \
    south [list $slice_west [$core yMin] $slice_east $slice_bottom] \
    north [list $slice_west $slice_top $slice_east [$core yMax]]]

foreach {name box} $strips {
    set box [lmap value $box {expr {$value / double($dbu)}}]
    lappend place_guide_blockages [create_blockage -region $box -max_density $::env(STRIP_GUIDE_DENSITY)]
    puts [format "place guides: %s strip at most %s%%, x %.2f to %.2f, y %.2f to %.2f" $name \
        $::env(STRIP_GUIDE_DENSITY) [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}

puts [format "place guides: %d owner map cells, %.1f um2, in x %.2f to %.2f, y %.2f to %.2f" \
    [llength $members] $member_area [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
