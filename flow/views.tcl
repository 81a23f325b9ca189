# =============================================================================
# views.tcl : abstract and timing view of a hardened level
# =============================================================================

# One session writes one file, so that a timing view sees its own corner
# alone. VIEW_CORNER is lef, slow, typical or fast.

set corner $::env(VIEW_CORNER)
set view_db $::env(STAGE_INPUT)
set view_file $::env(VIEW_FILE)

# The stage number in the database name tells how far the layout has come.
if {![regexp {^([0-9])_} [file tail $view_db] -> stage_number]} {
    error "views: $view_db is no stage database"
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every layer up to the level's top routing layer is blocked over the whole
# block, because the parent crosses it on the layer above alone.
if {$corner eq "lef"} {
    read_db $view_db
    write_abstract_lef -bloat_occupied_layers $view_file
    puts "views: abstract from $view_db in $view_file"
} else {

    # -------------------------------------------------------------------------
    # Timing model
    # -------------------------------------------------------------------------
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    read_db $view_db
    source $::env(RC_TCL)
    set_wire_rc -clock -layer M5

    # A routed stage leaves its extraction beside its database. The wires are
    # read before the constraints, because the port budgets take their
    # reference register from the clock arrivals.
    if {$stage_number >= 5} {
        read_spef [file rootname $view_db].spef
    } else {
        estimate_parasitics -placement
    }
    if {$stage_number >= 4} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FILE)
    if {$stage_number >= 4} {
        set_propagated_clock [all_clocks]
    }

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $view_file
    puts "views: $corner timing model from $view_db in $view_file"
}
