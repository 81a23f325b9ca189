# =============================================================================
# checks.tcl : constraint, macro and supply gates of a stage
# =============================================================================

# Each gate counts its faults, and the stage fails after all have been told.

set block [ord::get_db_block]
set faults {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set setup_report $::env(REPORT_DIR)/$::env(STAGE_NAME)_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -loops -generated_clocks > $setup_report
set text [string trim [read [set channel [open $setup_report]]]]
close $channel
if {$text ne ""} {
    lappend faults "constraints: check_setup reports gaps, see $setup_report"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend faults "[expr {$open_supplies - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "CHECK FAILED: $fault"
    }
    error "[llength $faults] stage checks failed"
}
puts "stage checks passed: constraints, [llength $macros] macros, supplies, placement"
