# =============================================================================
# image.tcl : picture of a placed layout for the documents
# =============================================================================

# This script generates doc/images/DESIGN_placed.png from the placed DEF
# (make image). The picture is committed, and this script stays its source.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps hide the cells, so they are left out.
save_image -width 400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
