# Parasitics of a routed level (its last stage in STAGE) for one corner: max RC for ss, nominal for tt, min RC for ff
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
load_stage $env(STAGE)

extract_parasitics -ext_model_file $rules
write_spef $env(SPEF)
puts "spef: $level at $env(CORNER) from [file tail $rules] in $env(SPEF)"
