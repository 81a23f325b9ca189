# =============================================================================
# pdn.tcl : tse_top power grid from the bump mesh to the slices
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops the drop analysis. The
# resistances are those of the extraction rules. The layers carry no signal,
# so their capacitance is a token value.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# M9 and M8 form the mesh under the bumps. M7 runs over the whole core and
# lands on the slices' M6 straps. M5 and M6 feed the top's own rows in the
# strips and the spine, and stop at the slices' halo.
#
# The eight slices draw about 98 mA each, most of it in their SRAMs, so the
# block draws about 0.86 A from 0.117 mm2. M8 and M9 carry no signal: each
# holds one strap of each net every 6 um at 2 um, the widest that the rules
# allow, 1 um apart, as the rules ask of long wide edges. That is 1.2 ohm a
# square for each net in each direction, against 3.1 with 1.6 um straps every
# 12.5 um.
#
# M7 lands on the slices' M6 straps, which are 0.288 um wide and run across
# the whole slice, so a slice's current reaches the top through M6 to the
# nearest M7 strap of its net. The drop analysis takes a slice's current in
# at the middle of each of those M6 straps. M7 therefore holds one strap of
# each net as a pair, 0.096 um apart (0.64 um centre to centre, ten tracks),
# and the pairs repeat every 10.43 um, a seventh of the slices' pitch
# (73.008 um), so that a pair straddles the middle of every slice: VSS
# 0.32 um west of it and VDD 0.32 um east. The first pair's VSS strap lies
# at the core's edge (1.08 um) plus 9.862 um plus three pitches, 0.32 um west
# of the first slice's middle (42.552 um). With single straps every 10.8 um,
# which crossed the slices up to 4.2 um from their middle, the drop was 3.39%
# (run 021); with the pairs the sign-off solver read 1.81% on VDD and 1.62%
# on VSS on that layout (run 023). With straps every 5.4 um the router had
# not converged after 24 passes (130 to 230 violations on M2 and M4). The
# derivation is in the floorplan document, section on the power grid.
define_pdn_grid -name top -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.43 -offset 9.862
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.00
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.00

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing rules, so their cut pitch
# is widened.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
set halo $::env(MACRO_ROW_HALO)
define_pdn_grid -name slices -macro -cells $::env(SLICE_CELL) \
    -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

source flow/$::env(DESIGN)/bumps.tcl
