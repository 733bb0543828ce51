# Picture of the routed south strip of the ECO's top, from its DEF, for the
# marks of the ECO's cells that scripts/eco_picture.py draws over it
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# the die's width and the strip up to the first row of tiles, in um
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) \
    -display_option [list "Misc/Detailed view" true] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/V1 false} \
    -display_option {Layers/M2 false} -display_option {Layers/V2 false} \
    $::env(PICTURE)
