# =============================================================================
# finish.tcl : fill, parasitics, final checks and reports
# =============================================================================

source flow/load.tcl
set reports $::env(REPORT_DIR)

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------
# The timer takes a full extraction only through SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef $::env(BUILD_DIR)/6_final.spef

report_checks -path_delay max -scenes slow -group_path_count 20 -format full \
    -fields {fanout capacitance slew} > $reports/6_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 > $reports/6_final_hold.txt
report_worst_slack -max -digits 1 > $reports/6_final_timing.txt
report_tns -max -digits 1 >> $reports/6_final_timing.txt
report_worst_slack -min -digits 1 >> $reports/6_final_timing.txt
report_tns -min -digits 1 >> $reports/6_final_timing.txt
report_clock_skew >> $reports/6_final_timing.txt
report_clock_latency >> $reports/6_final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_design_area

# The layout leaves no pin over its slew or capacitance limit at any corner.
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical_misses} {
    error "finish: $electrical_misses pins over their slew or capacitance limit, see $reports/6_final_electrical.txt"
}

set ::env(STAGE_NAME) 6_final
source flow/checks.tcl
source flow/save.tcl
