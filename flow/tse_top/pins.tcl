# =============================================================================
# pins.tcl : tse_top port placement by interface and edge
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc track_step {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

proc on_track {layer_name position} {
    lassign [track_step $layer_name] first pitch
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set index [expr {round(($position * $dbu - $first) / double($pitch))}]
    expr {($first + $index * $pitch) / double($dbu)}
}

proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        lappend found {*}[lsort -dictionary -decreasing $names]
    }
    return $found
}

# Places a column of pins down an edge, from the top position, one step apart.
proc place_column {names layer x top step} {
    set y $top
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x [on_track $layer $y]] -force_to_die_boundary
        set y [expr {$y - $step}]
    }
}

# -----------------------------------------------------------------------------
# Line inputs
# -----------------------------------------------------------------------------
# Each line bit stands straight above or below the slice pin that it feeds,
# found by following its net through any port buffer.
set line_layer $::env(PIN_LAYER)
set line_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^line([0-7])_} [$bterm getName] -> instance]} {
        continue
    }
    set net [$bterm getNet]
    set target ""
    for {set depth 0} {$depth < 4 && $target eq ""} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::env(SLICE_CELL) && [$iterm isInputSignal]} {
                set target $iterm
            } elseif {[$iterm isInputSignal]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        set next [$out getNet]
                    }
                }
            }
        }
        if {$target eq "" && $next ne "NULL"} {
            set net $next
        }
    }
    if {$target eq ""} {
        error "[$bterm getName] reaches no slice pin"
    }
    set slice [[$target getInst] getName]
    if {![string match "*u_slice$instance" $slice]} {
        error "[$bterm getName] feeds $slice"
    }
    lassign [$target getAvgXY] placed x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$instance < 4 ? $die_height : 0.0}]
    place_pin -pin_name [$bterm getName] -layer $line_layer -location [list $x $y] -force_to_die_boundary
    incr line_count
}

# -----------------------------------------------------------------------------
# Client lanes
# -----------------------------------------------------------------------------
# Lane 0 is northmost, each lane with its valid, entity and map marks,
# channel and data in turn.
set lane_layer M4
set lane_ports {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend lane_ports {*}[ports_matching [list lane${lane}_valid lane${lane}_first lane${lane}_map lane${lane}_channel* lane${lane}_data*]]
}
set lane_step [expr {($core_top - $core_bottom) / [llength $lane_ports]}]
place_column $lane_ports $lane_layer $die_width [expr {$core_top - $lane_step / 2}] $lane_step

# -----------------------------------------------------------------------------
# Configuration, test and reset ports
# -----------------------------------------------------------------------------
# The west column is centred on the spine, where the register bus leaves the
# AXI4-Lite slave. Test and reset ports follow below it.
set west_layer M4
set west_step 0.48
set west_ports [ports_matching {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* cfg_irq
                                scan_en test_mode scan_in* scan_out* rst_core_n rst_cfg_n}]
# The two slice rows are alike, so the spine lies at the die's mid-height.
set west_top [expr {$die_height / 2 + [llength $west_ports] * $west_step / 2}]
place_column $west_ports $west_layer 0.0 $west_top $west_step

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Both clock pins sit at the southwest corner, on the south edge of the west
# strip, where the trunk starts up the strip.
set clock_layer M7
set clock_x [expr {[$core xMin] / double($dbu) + 2.0}]
foreach name {clk_core clk_cfg} {
    place_pin -pin_name $name -layer $clock_layer -location [list [on_track $clock_layer $clock_x] 0.0] \
        -force_to_die_boundary
    set clock_x [expr {$clock_x + 2.0}]
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: [lrange $unplaced 0 9]"
}
puts "pins: $line_count line, [llength $lane_ports] lane, [llength $west_ports] west, 2 clock"
