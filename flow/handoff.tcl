# =============================================================================
# handoff.tcl : netlist and mode constraints of the routed level
# =============================================================================

set view $::env(HANDOFF_VIEW)
set view_db $::env(STAGE_INPUT)
set view_file $::env(VIEW_FILE)

foreach lib $::env(SLOW_VIEWS) {
    read_liberty $lib
}
read_db $view_db

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# Fill and tap cells are left out, because they have no function and the
# chip's timer and simulator would need their masters only to skip them.
if {$view eq "netlist"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $view_file
    puts "handoff: netlist from $view_db in $view_file, without [llength $physical] fill and tap masters"
} else {

    # -------------------------------------------------------------------------
    # Constraints of one mode
    # -------------------------------------------------------------------------
    # The constraints are read in the mode that SIGNOFF_MODE names and written
    # out in plain commands, with the port budgets resolved against this
    # layout's mean clock arrival, so that the written file needs no helper to
    # be read. The wires come first, because the budgets take their reference
    # register from the clock arrivals.
    source $::env(RC_TCL)
    set_wire_rc -clock -layer M5
    read_spef [file rootname $view_db].spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_sdc -no_timestamp -digits 3 $view_file
    puts "handoff: $::env(SIGNOFF_MODE) mode constraints from $view_db in $view_file"
}
