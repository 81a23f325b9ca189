# =============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# =============================================================================

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same flavour, under the same
# instance name. The scan enable is joined here and the scan inputs when the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
    error "scan enable net $::env(SCAN_ENABLE) is missing"
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------
set swapped 0
foreach flop [$block getInsts] {
    set master [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
    }

    set name [$flop getName]
    set twin [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $flop
    $twin rename $name
    incr swapped
}

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------
# Inferred gates come with SE tied low. Each gets scan_en, so that shift clocks
# every flop. Ties left without a load are removed.
set opened 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set test_enable [$gate findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set tied 0
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {!$tied} {
        error "clock gate [$gate getName] has SE on [$net getName], which is neither scan_en nor a tie"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
}

foreach tie [$block getInsts] {
    if {![string match TIE* [[$tie getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach term [$tie getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $tie
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

puts "scan: $swapped flops swapped, $opened clock gates joined to $::env(SCAN_ENABLE)"
