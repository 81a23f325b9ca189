# =============================================================================
# pdn.tcl : slice power grid ending in M6 supply pins
# =============================================================================

# Rails on M1 and M2 follow the rows, M5 straps run north to south and M6
# straps east to west. The M6 straps are the slice's supply pins, which the
# top's M7 straps join from above. The SRAMs have their supply pins on M4 and
# take the M5 straps that cross them.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
set strap_pitch 5.4
set strap_offset 0.3
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# -----------------------------------------------------------------------------
# Dense straps over the SRAM pairs
# -----------------------------------------------------------------------------
# The eight SRAMs draw about 8 mW each in the workload, some 94% of the
# slice's power (an estimate, on the typical-only SRAM view). On the 5.4 um
# pitch a single M5 strap of each net crossed a macro and took all of its
# current through one via per M4 bar. Each pair of SRAMs therefore gets M5
# straps at a quarter of the pitch and in phase with it, so six pairs cross
# every macro and every M6 strap above it. They run the full core height and
# also feed the rows between the two buffers.
#
# The straps also cover the channel between the pin edges of a pair, where
# the SRAM leaf clock buffers (BUFx12f) and the hold buffers sit. The span of
# each SRAM is therefore widened on its pin side by the row halo and the hold
# room, and overlapping spans are merged.
set column_pitch [expr {$strap_pitch / 4}]
set pair_width [expr {0.12 + 0.072 + 0.12}]
set reach [expr {$::env(MACRO_ROW_HALO) + $::env(HOLD_ROOM)}]
set core_west [ord::dbu_to_microns [[ord::get_db_core] xMin]]
set core_east [ord::dbu_to_microns [[ord::get_db_core] xMax]]

set spans {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACROS)} {
        continue
    }
    set box [$inst getBBox]
    set west [ord::dbu_to_microns [$box xMin]]
    set east [ord::dbu_to_microns [$box xMax]]
    if {[$inst getOrient] eq "MY"} {
        set east [expr {min($core_east, $east + $reach)}]
    } else {
        set west [expr {max($core_west, $west - $reach)}]
    }
    lappend spans [list $west $east]
}

set columns {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span west east
    if {[llength $columns] > 0 && $west <= [lindex $columns end 1]} {
        lset columns end 1 [expr {max($east, [lindex $columns end 1])}]
    } else {
        lappend columns [list $west $east]
    }
}
if {[llength $columns] != 2} {
    error "pdn: the SRAM pairs give [llength $columns] strap spans, 2 expected"
}

foreach column $columns {
    lassign $column west east
    set step [expr {int(ceil(($west - $core_west - $strap_offset) / $column_pitch))}]
    set first [format %.3f [expr {$strap_offset + $step * $column_pitch}]]
    set count [expr {int(floor(($east - $core_west - $pair_width - $first) / $column_pitch)) + 1}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $column_pitch \
        -offset $first -number_of_straps $count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells $::env(MACROS) -voltage_domains CORE \
    -halo $::env(MACRO_ROW_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
