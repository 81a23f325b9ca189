# =============================================================================
# views_check.tcl : read-back of a level's hand-off views
# =============================================================================

# Each part (VIEWS_PART) runs in a session of its own, because the timer
# can't drop the constraints that a session has read. The last part, own,
# judges the figures that the func and shift parts left in VIEWS_CHECK_DIR.

set design $::env(DESIGN)
set views  $::env(VIEWS_DIR)
set part   $::env(VIEWS_PART)
set out    $::env(VIEWS_CHECK_DIR)
set failures {}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
if {$part eq "abstract"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEWS_LEF)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "views-check: no macro $design in $::env(VIEWS_LEF)"
    }
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend signals [$mterm getName]
        }
    }
    set signals [lsort $signals]
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set verdict pass
    if {[$master getType] ne "BLOCK" || [lsort $supplies] ne {VDD VSS}} {
        set verdict FAIL
        lappend failures LEF
    }
    puts "views-check $design LEF: $verdict. [$master getType] $width x $height um,\
        [llength [$master getMTerms]] pins, [llength $signals] signal and [join $supplies {, }]"

    # -------------------------------------------------------------------------
    # Timing views
    # -------------------------------------------------------------------------
    # Bus pins are compared bit by bit, as the LEF names them.
    set figures {}
    set differences {}
    foreach corner {slow typical fast} {
        read_liberty $views/${design}_$corner.lib
        set pins {}
        foreach pin [get_lib_pins -of_objects [get_lib_cells ${design}_$corner/$design]] {
            if {![$pin is_bus]} {
                lappend pins [get_name $pin]
            }
        }
        set pins [lsort $pins]
        lappend figures "$corner [llength $pins]"
        if {$pins ne $signals} {
            lappend differences "$corner view differs from the LEF"
        }
    }
    set verdict [expr {[llength $differences] ? "FAIL, [join $differences {, }]" : "pass"}]
    puts "views-check $design Liberty: $verdict. Signal pins [join $figures {, }], LEF [llength $signals]"
    exit [expr {[llength $failures] + [llength $differences] > 0}]
}

# -----------------------------------------------------------------------------
# Netlist and parasitics
# -----------------------------------------------------------------------------
# The kit's LEFs and the blocks' abstracts are read first, so that the SRAMs
# and blocks are macros, as in the session that wrote the SDC.
foreach lef $::env(VIEWS_KIT_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
set instances [get_cells *]
set unlinked 0
foreach cell $instances {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        incr unlinked
    }
}
read_spef $views/$design.spef

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
if {$part eq "own"} {
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $views/${design}_$part.sdc
}

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------
# A driver without a net, or whose net reaches no other pin or port, has no
# entry in the SPEF and is counted apart as floating. A listed port counts
# as unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
set listing ""
set floating 0
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> total]} {
        set listing unannotated
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
        set listing partial
    } elseif {$listing eq "unannotated" && [string trim $line] ne ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string trim $line]]]
        if {[llength $pin] != 1} {
            puts "views-check: unannotated driver [string trim $line] is no single pin"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || ([llength [get_pins -of_objects $net]] == 1
                                  && ![llength [get_ports -quiet -of_objects $net]])} {
            incr floating
        } else {
            puts "views-check: loaded driver [string trim $line] has no parasitics"
        }
    }
}
if {![info exists total] || ![info exists partial]} {
    error "views-check: no annotation counts in '$annotation'"
}
set unannotated [expr {$total - $floating}]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
foreach side {max min} {
    with_output_to_variable text {report_worst_slack -$side -digits 2}
    if {![regexp -line "^worst slack $side (-?\[0-9.\]+)$" $text -> slack($side)]} {
        error "views-check: no worst $side slack in '$text'"
    }
}
set figures [open $out/$part.txt w]
puts $figures "$slack(max) $slack(min) $unannotated $floating $partial $unlinked [llength $instances]"
close $figures
if {$part ne "own"} {
    exit
}

# -----------------------------------------------------------------------------
# Verdict on the three sessions
# -----------------------------------------------------------------------------
# The written func SDC must give the slack of the level's own constraints.
set tolerance $::env(VIEWS_SLACK_TOLERANCE)
foreach mode {func shift own} {
    if {![file readable $out/$mode.txt]} {
        error "views-check: no figures of the $mode session"
    }
    set channel [open $out/$mode.txt]
    lassign [read $channel] setup($mode) hold($mode) loose($mode) float($mode) partly($mode) \
        bare($mode) cells($mode)
    close $channel
    if {$loose($mode) || $partly($mode) || $bare($mode)} {
        lappend failures "$mode: $loose($mode) loaded drivers unannotated, $partly($mode) partly,\
            $bare($mode) instances without Liberty"
    }
}
set setup_step [expr {abs($setup(func) - $setup(own))}]
set hold_step  [expr {abs($hold(func) - $hold(own))}]
if {$setup_step > $tolerance || $hold_step > $tolerance} {
    lappend failures "func SDC differs from own constraints by $setup_step ps setup, $hold_step ps hold"
}

# Ports against the abstract
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $design]
set pins {}
if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {$ports ne [lsort $pins]} {
    lappend failures "[llength $ports] ports against [llength $pins] LEF signal pins"
}

puts "views-check $design Netlist, SPEF, SDC: [expr {[llength $failures] ? "FAIL, [join $failures {; }]" : "pass"}].\
    $cells(own) instances linked, [llength $ports] ports and [llength $pins] LEF signal pins,\
    $loose(own) loaded drivers unannotated ($float(own) floating), worst setup and hold slack:\
    func SDC $setup(func) and $hold(func) ps, shift SDC $setup(shift) and $hold(shift) ps,\
    own func $setup(own) and $hold(own) ps, difference $setup_step and $hold_step ps\
    (tolerance $tolerance ps)"
exit [expr {[llength $failures] > 0}]
