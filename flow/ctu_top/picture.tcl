# Picture of a routed level from its DEF, about 800 pixels across, without the fill and tap cells
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width -display_option {Instances/Physical/* false} $::env(PICTURE_PNG)
