# =============================================================================
# image.tcl : picture of a placed layout for the documents
# =============================================================================

# This script generates doc/images/DESIGN_placed.png from the placed DEF and
# doc/images/DESIGN_routed.png from the final DEF (make image). The pictures
# are committed, and this script stays their source.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The viewer leaves out cells that come out under a pixel or so, which at the
# top's size is every standard cell. The layout is drawn about 2,000 pixels
# across and scaled down afterwards, so that the cells show as a texture.
set die [[ord::get_db_block] getDieArea]
set longest [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
set resolution [expr {$longest / 2000.0}]

# Supply straps and wires hide the cells, so they are left out.
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE_FILE)
