# The spine of the changed top with the added cells highlighted
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set channel [open $::env(PICTURE_CELLS)]
set box [gets $channel]
set names [split [string trim [read $channel]] \n]
close $channel

foreach name $names {
    select -type Inst -name $name -highlight 0
}
gui::clear_selections

# A margin of 40 um round the added cells
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 - 40}] [expr {$y0 - 40}] [expr {$x1 + 40}] [expr {$y1 + 40}]]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 800 $::env(PICTURE_PNG)
puts "picture: [llength $names] cells highlighted"
