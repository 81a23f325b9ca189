# =============================================================================
# scan_stitch.tcl : tse_top chains spliced after the slices
# =============================================================================

# Top chain n enters at scan_in[n], runs through the four chains of slice n,
# which the RTL joins in series, and then through an eighth of the top's own
# flops on the slice's side of the die, to scan_out[n]. Chains invert at every
# stage because the scan flops only have QN.

set block [ord::get_db_block]
set band [ord::microns_to_dbu $::env(SCAN_BAND)]

# Orders flops along rows of one band height, row by row in the given vertical
# direction, each row alternating in x.
proc serpentine {flops band upward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$east} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

# -----------------------------------------------------------------------------
# Flops by chain
# -----------------------------------------------------------------------------
# The top's flops are cut into eight groups of equal count: the northern half
# by y goes to the north chains and the southern half to the south chains,
# and each half is cut by x into four columns, west to east, one for each
# slice. The lane logic crowds the east strip, so columns of equal width would
# give the eastern chains several times the flops of the western ones.
foreach index {0 1 2 3 4 5 6 7} {
    if {[$block findInst u_slice$index] eq "NULL"} {
        error "scan: u_slice$index is missing"
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
}

set by_height [lsort -integer -index 2 $flops]
set half [expr {[llength $by_height] / 2}]
set halves [list 4 [lrange $by_height 0 [expr {$half - 1}]] 0 [lrange $by_height $half end]]

set segments [dict create]
foreach {first_chain members} $halves {
    set by_column [lsort -integer -index 1 $members]
    set count [llength $by_column]
    for {set column 0} {$column < 4} {incr column} {
        set from [expr {$column * $count / 4}]
        set to   [expr {($column + 1) * $count / 4 - 1}]
        dict set segments [expr {$first_chain + $column}] [lrange $by_column $from $to]
    }
}

# -----------------------------------------------------------------------------
# Splicing
# -----------------------------------------------------------------------------
# The chains end on flops without reset, so each scan output passes an AND
# gate with test_mode. It then reads low in functional mode, as the RTL ties
# it, and not the unknown state of its last flop after reset.
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
if {$gate_master eq "NULL"} {
    error "scan: no cell $::env(SCAN_OUT_GATE) for the scan output gates"
}

set record [open $::env(BUILD_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance"
set total 0
foreach chain {0 1 2 3 4 5 6 7} {
    set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
        error "scan: scan_out\[$chain\] has no driver to splice after"
    }
    set net [$scan_out getNet]
    $scan_out disconnect
    $net rename "scan_${chain}_slice"

    # North chains start at the spine and climb away from it, south chains
    # descend, so each starts beside its slice's scan output.
    set flops [expr {[dict exists $segments $chain] ? [dict get $segments $chain] : {}}]
    set position 0
    foreach flop [serpentine $flops $band [expr {$chain < 4}]] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_${chain}_$position"]
            $output connect $net
        }
        puts $record "$chain\t$position\t[$inst getName]"
        incr position
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    [$gate findITerm Y] connect $port_net
    $scan_out connect $port_net
    incr total $position
}
close $record
global_connect
puts "scan: $total top flops spliced into 8 chains after the slices"
