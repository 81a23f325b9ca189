# =============================================================================
# global_route.tcl : global route, repair on routed wires
# =============================================================================

source flow/load.tcl
set reports $::env(REPORT_DIR)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# Every layer keeps a share of its tracks for the detailed router's own
# detours. The route fails on overflow, so that detailed routing never starts
# on a congested layout.
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

report_worst_slack -max -digits 1 > $reports/5_1_grt_before_repair.txt
report_tns -max -digits 1 >> $reports/5_1_grt_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_before_repair.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Reports and gates
# -----------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 20 -format full \
    -fields {fanout capacitance slew} > $reports/5_1_grt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 > $reports/5_1_grt_hold.txt
report_worst_slack -max -digits 1 > $reports/5_1_grt_timing.txt
report_tns -max -digits 1 >> $reports/5_1_grt_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_timing.txt
report_tns -min -digits 1 >> $reports/5_1_grt_timing.txt
report_clock_skew >> $reports/5_1_grt_timing.txt
report_clock_latency >> $reports/5_1_grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt
report_design_area

set ::env(STAGE_NAME) 5_1_grt
source flow/checks.tcl
source flow/save.tcl
