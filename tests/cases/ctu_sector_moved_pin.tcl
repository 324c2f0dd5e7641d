# Bad input for scripts/check_floorplan.tcl: the placed sector with trg_data[0] moved to the north edge
source flow/ctu_sector/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
read_def $build_dir/place.def
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
place_pin -pin_name {trg_data[0]} -layer met2 -location [list 100.0 $height] -force_to_die_boundary
write_def $build_dir/tests/moved_pin.def
