# usage: openroad -exit scripts/picture.tcl with PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG and
# PICTURE_WIDTH in the environment
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply straps hide the cells at this scale
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
