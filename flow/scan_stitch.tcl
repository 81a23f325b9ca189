# =============================================================================
# scan_stitch.tcl : scan chains ordered by flop location
# =============================================================================

# The flops are cut into SCAN_CHAINS vertical strips of equal count, west to
# east. Each chain climbs the west half of its strip and comes down the east
# half, so that it starts and ends at the south edge beside its pins. Chains
# invert at every stage because the scan flops only have QN.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu $::env(SCAN_BAND)]

# -----------------------------------------------------------------------------
# Flops by place
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < $chains} {
    error "scan: [llength $flops] scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]

# Orders flops along rows of one band height, row by row in the given vertical
# direction, each row alternating in x.
proc band_order {flops band upward} {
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
# Stitching
# -----------------------------------------------------------------------------
set total [llength $flops]
set record [open $::env(BUILD_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance"

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set order [concat \
        [band_order [lrange $strip 0 [expr {$middle - 1}]] $band 1] \
        [band_order [lrange $strip $middle end] $band 0]]

    set scan_in [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
    set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: ports of chain $chain are missing"
    }

    # Scan input port to the first flop. An unread input port has no net yet.
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }

    set position 0
    foreach flop $order {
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

    # Last flop to the scan output port, which the RTL ties low.
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        set terms [$tie_net getITerms]
        if {[llength [$tie_net getBTerms]] == 0 && [llength $terms] == 1} {
            set tie [[lindex $terms 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
    }
    $scan_out connect $net
}
close $record
puts "scan: $total flops in $chains chains"
