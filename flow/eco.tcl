# =============================================================================
# eco.tcl : repair of the routed layout by cell sizes, on extracted wires
# =============================================================================
# The repairs before routing see estimated wires. A net that routes longer
# than its estimate can leave a load pin over the slew limit, or a path late,
# on the routed layout. This stage finds each slew miss on the extracted
# wires and gives the net's driver the next stronger cell of the same
# function and threshold voltage, and then lets setup repair change cell
# sizes alone on late paths. It adds no buffer and moves no cell but those
# that changed, and routes again only the nets whose pins moved, so the rest
# of the layout stays as routed. Each pass is timed on a new extraction, so a
# net that routes differently after a pass is judged again.

source flow/load.tcl
set reports $::env(REPORT_DIR)
set spef $::env(BUILD_DIR)/5_3_eco.spef
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted wires
# -----------------------------------------------------------------------------
read_spef [file rootname $::env(STAGE_INPUT)].spef
report_worst_slack -max -digits 1 > $reports/5_3_eco_before.txt
report_worst_slack -min -digits 1 >> $reports/5_3_eco_before.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/5_3_eco_before.txt

# -----------------------------------------------------------------------------
# Slew misses
# -----------------------------------------------------------------------------
# slew_misses returns the load pins over their slew limit, read from the
# timer's own report. A line that is neither part of the table nor a miss
# stops the stage, so that a changed report can't pass as no misses.
proc slew_misses {file} {
    report_check_types -max_slew -violators -digits 2 > $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set pins {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
            [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
            continue
        }
        error "eco: unread line in $file: $line"
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "eco: $file lists [llength $pins] slew misses, the timer counts [sta::max_slew_violation_count]"
    }
    return [lsort -unique $pins]
}

# stronger_cell returns the next larger cell of the same function and
# threshold voltage (the name's suffix), or "" when there is none. Cells that
# the layout may not use are left out.
proc stronger_cell {master} {
    set suffix [lindex [split $master _] end]
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set best ""
    set best_area 0
    foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {
        set name [get_name $cell]
        if {[lindex [split $name _] end] ne $suffix} {
            continue
        }
        set skip 0
        foreach pattern $::env(LAYOUT_DONT_USE) {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        set cell_area [get_property $cell area]
        if {$skip || $cell_area <= $area} {
            continue
        }
        if {$best eq "" || $cell_area < $best_area ||
            ($cell_area == $best_area && $name < $best)} {
            set best $name
            set best_area $cell_area
        }
    }
    return $best
}

# size_slew_drivers sizes up the driver of every net with a slew miss by one
# step.
proc size_slew_drivers {pass misses log} {
    set block [ord::get_db_block]
    set drivers {}
    foreach pin_name $misses {
        set pin [get_pins $pin_name]
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            error "eco: $pin_name has no single driving cell pin"
        }
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[[[$block findInst $name] getMaster] isBlock]} {
            error "eco: $pin_name is driven by the block $name, which this stage can't resize"
        }
        if {$name in $drivers} {
            continue
        }
        set stronger [stronger_cell $master]
        if {$stronger eq ""} {
            error "eco: no stronger cell than $master for $name ($pin_name)"
        }
        replace_cell $inst $stronger
        lappend drivers $name
        puts $log "$pass\tslew\t$pin_name\t$name\t$master\t$stronger"
    }
}

# masters returns each cell's master, to find what a pass changed.
proc masters {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

set log [open $reports/5_3_eco_changed.txt w]
puts $log "pass\tfor\tload pin\tcell\tfrom\tto"
set changed_total 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set misses [slew_misses $reports/5_3_eco_slew_$pass.txt]
    if {![llength $misses] && [sta::worst_slack_cmd max] >= 0} {
        break
    }
    set before [masters]
    global_route -start_incremental

    # Slew misses first, one step for each driver in a round, timed again
    # after each round on the same wires.
    for {set round 1} {$round <= 4 && [llength $misses]} {incr round} {
        size_slew_drivers $pass $misses $log
        set misses [slew_misses $reports/5_3_eco_slew_${pass}_$round.txt]
    }

    # Then late paths, by cell sizes alone: no buffers, no copies of gates,
    # no rebuilt logic, no smaller cells, no change of threshold voltage and
    # no change of the clock tree. The repair aims at the level's setup
    # margin, as the repairs before routing do, so that the flat timing of
    # the whole block, which reads the slices' own extraction, keeps positive
    # slack too.
    if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence size -skip_last_gasp \
            -skip_size_down -skip_vt_swap -skip_gate_cloning -skip_pin_swap
    }

    # Every cell whose master is unchanged is locked while the changed ones
    # are legalized.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            error "eco: pass $pass added the cell $name"
        }
        if {[dict get $before $name] ne $master} {
            lappend changed $name
            puts $log "$pass\tchanged\t-\t$name\t[dict get $before $name]\t$master"
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/5_3_eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set changed_total [expr {$changed_total + [llength $changed]}]
    puts "eco: pass $pass changed [llength $changed] cells, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
close $log
# With nothing to change, the routed layout and its extraction go on as they
# are.
if {!$changed_total} {
    close [open $reports/5_3_eco_drc.rpt w]
    file copy -force [file rootname $::env(STAGE_INPUT)].spef $spef
}

# -----------------------------------------------------------------------------
# Reports and gates
# -----------------------------------------------------------------------------
report_worst_slack -max -digits 1 > $reports/5_3_eco_timing.txt
report_tns -max -digits 1 >> $reports/5_3_eco_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_3_eco_timing.txt
report_tns -min -digits 1 >> $reports/5_3_eco_timing.txt
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical.txt
puts "eco: $changed_total cells changed"

set faults {}
set left [slew_misses $reports/5_3_eco_slew_routed.txt]
if {[llength $left]} {
    lappend faults "[llength $left] slew misses on the routed wires, see $reports/5_3_eco_slew_routed.txt"
}
if {[sta::worst_slack_cmd max] < 0} {
    lappend faults "setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
if {[sta::worst_slack_cmd min] < 0} {
    lappend faults "hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}
set channel [open $reports/5_3_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers} {
    lappend faults "$markers routing violations, see $reports/5_3_eco_drc.rpt"
}
if {[llength $faults]} {
    error "eco: [join $faults {; }]"
}

set ::env(STAGE_NAME) 5_3_eco
source flow/save.tcl
