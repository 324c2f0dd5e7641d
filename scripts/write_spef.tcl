# Parasitics of a routed level (the DEF of its stage STAGE) for one corner, extracted as sign-off extracts
# them: max RC rules at ss, nominal at tt and min RC at ff, with the kit's via resistances.
# The router's own extractor read 10 to 30% more wire capacitance than sign-off's on the same routed nets
# of the sector (0.0575 against 0.0530 pF on one net of its worst path), which cost that path 0.3 ns at ss,
# so this runs in the extractor that sign-off uses.
set level [file tail $env(BUILD_DIR)]
source flow/$level/setup.tcl

set rules_dir $env(PDK_ROOT)/sky130A/libs.tech/openlane
set rules_by_corner [dict create \
    ss $rules_dir/rules.openrcx.sky130A.max.calibre \
    tt $rules_dir/rules.openrcx.sky130A.nom.calibre \
    ff $rules_dir/rules.openrcx.sky130A.min.calibre]
set rules [dict get $rules_by_corner $env(CORNER)]

if {[info procs read_lefs] ne ""} {
    read_lefs
} else {
    read_lef $tech_lef
    read_lef $cell_lef
}
read_def $build_dir/$env(STAGE).def

# Via resistances in ohms per cut, from the kit's documentation
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $env(CORNER)
extract_parasitics -ext_model_file $rules
write_spef $env(SPEF)
puts "spef: $level at $env(CORNER) from [file tail $rules] in $env(SPEF)"
