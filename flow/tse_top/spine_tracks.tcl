# =============================================================================
# spine_tracks.tcl : free M4 and M6 tracks along the spine
# =============================================================================
# Counts the horizontal tracks of the spine that no supply strap covers, and
# how many of those the via stacks leave free, on average, at one point along
# the spine. The second figure is the capacity that the router sees.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Spine outline
# -----------------------------------------------------------------------------
set south_top {}
set north_bottom {}
set west_end {}
set east_end {}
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
}
if {[llength $south_top] != 4 || [llength $north_bottom] != 4} {
    error "spine: expected four slices in each row"
}
set low   [tcl::mathfunc::max {*}$south_top]
set high  [tcl::mathfunc::min {*}$north_bottom]
set left  [tcl::mathfunc::min {*}$west_end]
set right [tcl::mathfunc::max {*}$east_end]

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------
set total 0
set usable 0
foreach layer_name {M4 M6} {
    set layer [$tech findLayer $layer_name]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

    set blocked {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    foreach shape [$box getViaBoxes] {
                        if {[$shape getTechLayer] eq $layer} {
                            lappend blocked [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
                        }
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend blocked [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
    }

    # Straps span the spine, via stacks only a short stretch of it.
    set samples 400
    set step [expr {($right - $left) / $samples}]
    set tracks 0
    set unstrapped 0
    set crossings 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y - $reach < $low || $y + $reach > $high} {
            continue
        }
        incr tracks
        set strapped 0
        set hits {}
        foreach shape $blocked {
            lassign $shape x0 x1 y0 y1
            if {$x1 <= $left || $x0 >= $right || $y0 >= $y + $reach || $y1 <= $y - $reach} {
                continue
            }
            if {$x1 - $x0 >= $right - $left} {
                set strapped 1
                break
            }
            lappend hits [list $x0 $x1]
        }
        if {$strapped} {
            continue
        }
        incr unstrapped
        set open 0
        for {set sample 0} {$sample < $samples} {incr sample} {
            set x [expr {$left + ($sample + 0.5) * $step}]
            set clear 1
            foreach hit $hits {
                if {$x >= [lindex $hit 0] && $x <= [lindex $hit 1]} {
                    set clear 0
                    break
                }
            }
            incr open $clear
        }
        set crossings [expr {$crossings + $open / double($samples)}]
    }
    puts [format "spine: %s %d tracks, %d clear of straps, %.0f free at a cut on average" \
        $layer_name $tracks $unstrapped $crossings]
    incr total $tracks
    set usable [expr {$usable + $crossings}]
}

set height [expr {($high - $low) / double($dbu)}]
puts [format "spine: %.2f um high, %d tracks, %.0f free at a cut (%.1f per um)" $height $total $usable \
    [expr {$usable / $height}]]
