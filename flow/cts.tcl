# =============================================================================
# cts.tcl : clock tree, port budgets after the tree, setup and hold repair
# =============================================================================

source flow/load.tcl
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own and clocks them well ahead
# of the registers. Their clock pins come off before the tree is built and go
# onto the register tree after it.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        set lib_pin [get_lib_pins -quiet [$master getName]/[[$term getMTerm] getName]]
        if {$net eq "NULL" || $lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_clock]} {
            continue
        }
        dict lappend macro_clocks [$inst getName] [list $term [$net getName]]
        $term disconnect
    }
}
puts "cts: clock pins of [dict size $macro_clocks] macros taken off the tree"

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The tool's own bound on skew comes with its options.
set_cts_config -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)
clock_tree_synthesis {*}$::env(CTS_TOOL_OPTIONS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# -----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# -----------------------------------------------------------------------------
# A macro's two clock pins load a leaf more than a cluster of registers does,
# so each macro gets a strong leaf buffer of its own beside its pins. It hangs
# on the parent net of the leaf buffer nearest to the macro below its old net,
# so that the macro is clocked with the registers around it.
proc leaf_nets {net} {
    set below {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend below [$output getNet]
                }
            }
        }
    }
    if {![llength $below]} {
        return [list $net]
    }
    set leaves {}
    foreach child $below {
        lappend leaves {*}[leaf_nets $child]
    }
    return $leaves
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set count 0
dict for {name entries} $macro_clocks {
    set macro [$block findInst $name]
    lassign [lindex $entries 0] first_term net_name
    lassign [$first_term getAvgXY] found x y
    set box [$macro getBBox]
    if {!$found} {
        set x [$box xCenter]
        set y [$box yCenter]
    }

    set nearest NULL
    set best -1
    foreach leaf [leaf_nets [$block findNet $net_name]] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_box [[$driver getInst] getBBox]
        set distance [expr {abs([$driver_box xCenter] - $x) + abs([$driver_box yCenter] - $y)}]
        if {$best < 0 || $distance < $best} {
            set nearest [$driver getInst]
            set best $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "cts: no leaf buffer below $net_name for $name"
    }

    set parent [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }

    # The pins face the logic, so the buffer goes just outside that edge.
    set step [ord::microns_to_dbu 1.5]
    set width [$macro_buffer getWidth]
    if {$x > [$box xCenter]} {
        set place_x [expr {[$box xMax] + $step}]
    } else {
        set place_x [expr {[$box xMin] - $step - $width}]
    }
    $buffer setLocation $place_x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on clkbuf_macro_%d from %s, beside %s" $name $count [$parent getName] [$nearest getName]]
    incr count
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------
# The budgets now count from the tree's mean arrival, so the constraints are
# read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports and gates
# -----------------------------------------------------------------------------
report_cts -out_file $reports/4_cts_tree.txt
report_clock_latency > $reports/4_cts_latency.txt
report_clock_skew > $reports/4_cts_skew.txt
report_clock_skew -hold >> $reports/4_cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full \
    -fields {fanout capacitance slew} > $reports/4_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 > $reports/4_cts_hold.txt
report_worst_slack -max -digits 1 > $reports/4_cts_timing.txt
report_tns -max -digits 1 >> $reports/4_cts_timing.txt
report_worst_slack -min -digits 1 >> $reports/4_cts_timing.txt
report_tns -min -digits 1 >> $reports/4_cts_timing.txt
report_design_area

set ::env(STAGE_NAME) 4_cts
source flow/checks.tcl
source flow/save.tcl
