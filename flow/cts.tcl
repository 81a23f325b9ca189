# =============================================================================
# cts.tcl : clock tree, port budgets after the tree, setup and hold repair
# =============================================================================

source flow/load.tcl
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder gives the kit's SRAMs a tree of their own and clocks them
# well ahead of the registers. Their clock pins come off before the tree is
# built and go onto the register tree after it. Hardened blocks stay on, since
# their timing views carry the insertion delay that the tree balances against.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $::env(MACROS)} {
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

# -----------------------------------------------------------------------------
# Clock alignment
# -----------------------------------------------------------------------------
# Mean late arrival at the slow corner over the clock pins of the registers of
# one clock, leaving out the clock pins of hardened blocks, whose registers lie
# behind their own insertion delay.
proc register_arrival {clock_name} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "cts: clock $clock_name reaches no register"
    }
    expr {$total / $count}
}

# Each pair FOLLOWER:LEADER in CTS_ALIGN_CLOCKS gets a chain of buffers at the
# follower's port until its registers are clocked at the leader's mean
# arrival. The tree builder balances each clock alone, and a divided clock's
# small tree would otherwise run hundreds of ps ahead of the core tree, which
# costs hold buffers on every synchronous crossing and scan hop between them.
# A level that lacks one of the two clocks has nothing to align.
set align_pairs [expr {[info exists ::env(CTS_ALIGN_CLOCKS)] ? $::env(CTS_ALIGN_CLOCKS) : ""}]
set align_buffer [lindex $::env(CTS_BUFFERS) 0]
foreach pair $align_pairs {
    lassign [split $pair :] follower leader
    if {[get_clocks -quiet $follower] eq "" || [get_clocks -quiet $leader] eq ""} {
        puts "cts: $follower or $leader is not a clock of this level, nothing aligned"
        continue
    }
    estimate_parasitics -placement
    set target [register_arrival $leader]
    set port [$block findBTerm $follower]
    set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set location [list [ord::dbu_to_microns [$pin_box xMin]] \
        [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 1.0}]]

    set added 0
    set arrival [register_arrival $follower]
    set before $arrival
    while {$arrival < $target} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell $align_buffer -location $location \
            -buffer_name clkalign_$follower -net_name clkalign_$follower
        estimate_parasitics -placement
        set last $arrival
        set arrival [register_arrival $follower]
        incr added
        if {$arrival <= $last} {
            error "cts: a buffer at $follower gained nothing"
        }
    }
    puts [format "cts: %s aligned to %s with %d buffers, mean arrival %.1f to %.1f ps against %.1f ps" \
        $follower $leader $added $before $arrival $target]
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

# Insertion by clock at the slow corner, late: each macro's clock pin, ahead
# of any insertion inside it, then the registers.
set channel [open $reports/4_cts_insertion.txt w]
foreach clock [get_clocks *] {
    set clock_name [get_property $clock name]
    set arrivals {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set master [[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} {
            puts $channel [format "%-10s  %-28s  %8.1f ps" $clock_name [get_full_name $pin] $arrival]
        } else {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    puts $channel [format "%-10s  %-28s  %8.1f ps" $clock_name "registers, earliest" [lindex $arrivals 0]]
    puts $channel [format "%-10s  %-28s  %8.1f ps" $clock_name "registers, mean" [register_arrival $clock_name]]
    puts $channel [format "%-10s  %-28s  %8.1f ps" $clock_name "registers, latest" [lindex $arrivals end]]
}
close $channel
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
