# The metal fill stage's layout with every fill shape also laid as a wire of the ground net, written as the
# stage fill_grounded. The extractor reads no fill, so the parasitics of this layout bound what the fill can
# add to the signal wires: grounded metal couples at least as much as floating fill.
set level [file tail $env(BUILD_DIR)]
source flow/$level/setup.tcl

if {[info procs read_lefs] ne ""} {
    read_lefs
} else {
    read_lef $tech_lef
    read_lef $cell_lef
}
read_def $build_dir/metal_fill.def

set block [ord::get_db_block]
set ground ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND"} {
        set ground $net
    }
}
if {$ground eq ""} {
    error "fill_grounded: no ground net in $level"
}
set swire [odb::dbSWire_create $ground ROUTED]
set count 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
    incr count
}
if {$count == 0} {
    error "fill_grounded: no fill in $level"
}

write_def $build_dir/fill_grounded.def
write_verilog $build_dir/fill_grounded.v
puts "fill_grounded: $count fill shapes of $level on [$ground getName]"
