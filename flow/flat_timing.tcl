# =============================================================================
# flat_timing.tcl : flat timing of a level and its hardened blocks
# =============================================================================

# One session times one corner. The report holds one fact a line, which
# flow/check_flat.py judges.

set design  $::env(FLAT_DESIGN)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
file mkdir $out_dir
set report [open $out_dir/flat_$corner.rpt w]
puts $report "design $design"
puts $report "corner $corner"

# -----------------------------------------------------------------------------
# Views and netlists
# -----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS_$corner) {
    read_liberty $lib
}

# No LEF is read, so the design is linked from Liberty alone, which keeps the
# block instances that read_spef -path needs. Fill and tap cells become empty
# boxes.
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
    puts $report "netlist $netlist"
}
link_design $design

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A missing file is reported and left out, so that the rest of the report
# still shows, and the verdict fails on it.
proc read_parasitics {report instance file} {
    if {![file readable $file]} {
        puts $report "spef $instance $file missing"
        return
    }
    if {$instance eq "-"} {
        read_spef $file
    } else {
        read_spef -path $instance $file
    }
    puts $report "spef $instance $file read"
}

read_parasitics $report - $::env(FLAT_SPEF)

dict for {block file} $::env(FLAT_BLOCKS) {
    set instances [get_cells -filter "ref_name == $block" *]
    if {![llength $instances]} {
        puts $report "spef $block-instances $file missing"
    }
    foreach instance $instances {
        read_parasitics $report [get_full_name $instance] $file
    }
}

# A driver whose net reaches no other pin or port (an unused full-adder
# carry, a spare tie) has no entry in the SPEF and is counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
set listing ""
set floating 0
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> total]} {
        set listing unannotated
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
        set listing partial
    } elseif {$listing eq "unannotated"} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string trim $line]]]
        if {[llength $pin] != 1} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || ([llength [get_pins -quiet -of_objects $net]] == 1 &&
                                ![llength [get_ports -quiet -of_objects $net]])} {
            incr floating
        }
    }
}
if {![info exists total] || ![info exists partial]} {
    error "flat_timing: no annotation counts in the report"
}
puts $report "annotation unannotated [expr {$total - $floating}] floating $floating partial $partial"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The level's own functional constraints, read behind the built tree so that
# the port budgets count from the mean arrival at the registers.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAMs have a typical view alone, which takes 10% in place of 5%, as in
# the slice's constraints. The top's constraints know no SRAM.
foreach macro $::env(FLAT_MACROS) {
    set cells [get_lib_cells */$macro]
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
foreach {side check} {max setup min hold} {
    with_output_to_variable text {report_worst_slack -$side -digits 2}
    if {![regexp "worst slack $side (\[-0-9.\]+)" $text -> slack]} {
        error "flat_timing: no worst $check slack in '$text'"
    }
    puts $report "slack $check $slack"
    report_checks -path_delay $side -group_path_count 20 -format full \
        -fields {fanout capacitance slew} > $out_dir/flat_${corner}_$check.txt
}

# -----------------------------------------------------------------------------
# Clock arrival at every register and macro
# -----------------------------------------------------------------------------
# Each sink's arrival is taken midway between its early and late value, so
# that the spread leaves out the derates. The insertion is the latest late
# arrival, derates included.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}

# An SRAM's write clock has checks but no clock-to-output arc, so
# all_registers leaves it out.
foreach macro $::env(FLAT_MACROS) {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
        foreach pin [get_pins -of_objects $instance -filter "is_clock == 1"] {
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
}

set unclocked 0
set sinks {}
foreach pin [dict values $clock_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        incr unclocked
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set kind flop
    if {[get_property [get_property $pin instance] ref_name] in $::env(FLAT_MACROS)} {
        set kind macro
    }
    foreach clock $clocks {
        dict lappend sinks [get_name $clock] \
            [list [expr {($early + $late) / 2.0}] $late $kind [get_full_name $pin] $early]
    }
}
puts $report "unclocked $unclocked"

dict for {clock entries} $sinks {
    set by_mid   [lsort -real -index 0 $entries]
    set flops    [lsearch -all -inline -index 2 $by_mid flop]
    set first    [lindex $by_mid 0]
    set last     [lindex $by_mid end]
    set earliest [lindex [lsort -real -index 4 $entries] 0]
    set latest   [lindex [lsort -real -index 1 $entries] end]
    puts $report [format "latency %s sinks %d macros %d earliest %.2f insertion %.2f at %s" \
        $clock [llength $entries] [expr {[llength $entries] - [llength $flops]}] \
        [lindex $earliest 4] [lindex $latest 1] [lindex $latest 3]]
    puts $report [format "skew %s all %.2f flops %.2f from %s to %s" $clock \
        [expr {[lindex $last 0] - [lindex $first 0]}] \
        [expr {[lindex $flops end 0] - [lindex $flops 0 0]}] \
        [lindex $first 3] [lindex $last 3]]
}

puts $report "end"
close $report
