# Picture of a routed level from its DEF, about 800 pixels across, without the fill and tap cells
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 800 -display_option {Instances/Physical/* false} $::env(PICTURE_PNG)
