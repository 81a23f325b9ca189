# =============================================================================
# place.tcl : global placement, scan chains, repair and legal placement
# =============================================================================

source flow/load.tcl
set design_dir flow/$::env(DESIGN)
set reports $::env(REPORT_DIR)
set density $::env(PLACE_DENSITY)

# -----------------------------------------------------------------------------
# Placement guides
# -----------------------------------------------------------------------------
# A level may hold some of its cells to boxes, and keep the density of some
# areas low, during global placement. The guide script lists its blockages in
# place_guide_blockages.
set place_guide_blockages {}
if {[file exists $design_dir/place_guides.tcl]} {
    source $design_dir/place_guides.tcl
}

# -----------------------------------------------------------------------------
# First global placement
# -----------------------------------------------------------------------------
# Wire length alone, with the pins free, so that the chains and pins can follow
# where the flops went.
global_placement -skip_io -density $density

# -----------------------------------------------------------------------------
# Scan chains and pins
# -----------------------------------------------------------------------------
# A level whose chains pass through hardened blocks brings its own stitching.
if {[file exists $design_dir/scan_stitch.tcl]} {
    source $design_dir/scan_stitch.tcl
} else {
    source flow/scan_stitch.tcl
}
source $design_dir/pins.tcl

set ::env(STAGE_NAME) 3_1_global
source flow/save.tcl

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $density

# The guides end here, so that legalization, repair and the clock tree may use
# every row, and the repair and hold buffers of guided nets can land beside
# their cells.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
foreach blockage $place_guide_blockages {
    odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement

# Port buffers and the scan enable tree come from repair_design.
buffer_ports
repair_design
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement

# -----------------------------------------------------------------------------
# Reports and gates
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -format full \
    -fields {fanout capacitance slew} > $reports/3_place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/3_place_hold.txt
report_worst_slack -max -digits 1 > $reports/3_place_timing.txt
report_tns -max -digits 1 >> $reports/3_place_timing.txt
report_worst_slack -min -digits 1 >> $reports/3_place_timing.txt
report_design_area

set ::env(STAGE_NAME) 3_place
source flow/checks.tcl
source flow/save.tcl
