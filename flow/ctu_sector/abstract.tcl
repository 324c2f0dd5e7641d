# Views of the routed sector for the top: the LEF abstract and one Liberty model for the mode in VIEW_MODE at
# the corner in VIEW_CORNER. Each corner needs a session of its own, since with several loaded every model gets
# the slow clock-to-output.
source flow/ctu_sector/setup.tcl

set view_mode $env(VIEW_MODE)
set view_corner $env(VIEW_CORNER)
set view_libs [dict create \
    ss $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set views $build_dir/abstract

read_lef $tech_lef
read_lef $cell_lef
read_liberty [dict get $view_libs $view_corner]
load_stage eco
set ::clock_tree_built 1
read_view_sdc [file join [file dirname $func_sdc] ctu_sector_$view_mode.sdc] $views/sdc_$view_corner
set_propagated_clock [all_clocks]
# The corner's parasitics from the extraction that sign-off and the flat checks use
read_spef $env(VIEW_SPEF)

# The func views keep the names that the top reads. A test mode's view has a library of its own and the same cell.
set view_name [expr {$view_mode eq "func" ? "ctu_sector_$view_corner" : "ctu_sector_${view_mode}_$view_corner"}]
write_timing_model -library_name $view_name -cell_name ctu_sector $views/$view_name.lib
if {$view_mode eq "func" && $view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/ctu_sector.lef
}
