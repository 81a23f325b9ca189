# =============================================================================
# scan_stitch.tcl : tse_top chains spliced after the slices
# =============================================================================

# Top chain n enters at scan_in[n], runs through the four chains of slice n,
# which the RTL joins in series, and then through the top's own flops on the
# same side of the spine and in the same slice column, to scan_out[n]. Chains
# invert at every stage because the scan flops only have QN.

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
# Slice columns
# -----------------------------------------------------------------------------
# Each slice's column runs to the midpoint between it and its neighbours, and
# its side of the die to the middle of the spine.
set centres {}
set spine_middle 0
foreach index {0 1 2 3 4 5 6 7} {
    set slice [$block findInst u_slice$index]
    if {$slice eq "NULL"} {
        error "scan: u_slice$index is missing"
    }
    set box [$slice getBBox]
    dict set centres $index [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$index < 4} {
        set spine_middle [expr {$spine_middle + [$box yMin] / 8}]
    } else {
        set spine_middle [expr {$spine_middle + [$box yMax] / 8}]
    }
}

# -----------------------------------------------------------------------------
# Flops by chain
# -----------------------------------------------------------------------------
set segments [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column 0
    foreach index {1 2 3} {
        set boundary [expr {([dict get $centres [expr {$index - 1}]] + [dict get $centres $index]) / 2}]
        if {$x > $boundary} {
            set column $index
        }
    }
    set chain [expr {$y >= $spine_middle ? $column : $column + 4}]
    dict lappend segments $chain [list $inst $x $y]
}

# -----------------------------------------------------------------------------
# Splicing
# -----------------------------------------------------------------------------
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
    $scan_out connect $net
    incr total $position
}
close $record
puts "scan: $total top flops spliced into 8 chains after the slices"
