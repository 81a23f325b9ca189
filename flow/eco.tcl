# =============================================================================
# eco.tcl : repair of the routed layout on extracted wires
# =============================================================================

source flow/load.tcl
set reports $::env(REPORT_DIR)
set spef $::env(BUILD_DIR)/5_3_eco.spef

# -----------------------------------------------------------------------------
# Extracted wires
# -----------------------------------------------------------------------------
# The route stage leaves its extraction beside its database. Nets that
# detour through a crowded strip are seen at their real length only here.
read_spef [file rootname $::env(STAGE_INPUT)].spef
report_worst_slack -max -digits 1 > $reports/5_3_eco_before.txt
report_tns -max -digits 1 >> $reports/5_3_eco_before.txt
report_worst_slack -min -digits 1 >> $reports/5_3_eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_3_eco_before.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0

# Only new and resized cells may move, so the routes of the rest stay as
# they are. Cells that were placed before and keep their master are locked
# while the new ones are legalized around them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        continue
    }
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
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

# -----------------------------------------------------------------------------
# Reports and gates
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1 > $reports/5_3_eco_timing.txt
report_tns -max -digits 1 >> $reports/5_3_eco_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_3_eco_timing.txt
report_tns -min -digits 1 >> $reports/5_3_eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_electrical.txt
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, [llength $locked] held in place"

set channel [open $reports/5_3_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers} {
    error "$markers routing violations, see $reports/5_3_eco_drc.rpt"
}

set ::env(STAGE_NAME) 5_3_eco
source flow/save.tcl
