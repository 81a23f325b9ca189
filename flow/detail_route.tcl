# =============================================================================
# detail_route.tcl : detailed route, hold repair on extracted wires
# =============================================================================

source flow/load.tcl
set reports $::env(REPORT_DIR)
set spef $::env(BUILD_DIR)/5_2_route.spef

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# The global route's guides come with the database.
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Hold on extracted wires
# -----------------------------------------------------------------------------
# The earlier repairs saw estimated wires. Hold is repaired once more on the
# extracted ones, and only the nets that the repair touches are routed again.
# The margin is not asked for here, because the earlier repairs left it on
# nearly every end and padding the rest would cost hundreds of buffers. The
# timer takes an extraction only through SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -min -digits 1 > $reports/5_2_route_before_repair.txt
report_tns -min -digits 1 >> $reports/5_2_route_before_repair.txt

global_route -start_incremental
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Reports and gates
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1 > $reports/5_2_route_timing.txt
report_tns -max -digits 1 >> $reports/5_2_route_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_2_route_timing.txt
report_tns -min -digits 1 >> $reports/5_2_route_timing.txt

# The router leaves its last markers in the report, and any marker fails the
# stage.
set channel [open $reports/5_2_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers} {
    error "$markers routing violations, see $reports/5_2_route_drc.rpt"
}

set ::env(STAGE_NAME) 5_2_route
source flow/save.tcl
