# =============================================================================
# synth.tcl : synthesis of one level to ASAP7 cells
# =============================================================================

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The first library sets the units (ps, fF), so macro views come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# Hardened blocks stay instances, timed by their own views where these exist.
if {[info exists ::env(BLACKBOXES)]} {
    foreach block $::env(BLACKBOXES) {
        read_rtl -blackbox $block
    }
}
read_rtl -top $::env(DESIGN) $::env(RTL_FILES)

# Registers keep the names and polarity of the RTL, including those that are
# constant or equal from reset, because the sign-off RTL check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enabled register banks get inferred gates beside the instantiated ones.
set_clock_gating -cells $::env(CLOCK_GATE)

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_thread_count $::env(THREADS)

# The hints and inner stages guide the equivalence checker through the
# inferred clock gates.
synthesize -stages $::env(SYNTH_STAGES)
write_hints $::env(SYNTH_HINTS)

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
set reports $::env(REPORT_DIR)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
