source flow/ctu_sector/setup.tcl
source $env(TIMING_HOOKS)

read_kit {slow fast}
load_stage eco
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Nets to space
# Every net over 100 um on the 50 worst late paths under the crosstalk estimate
set coupling $env(COUPLING)
layout_crosstalk_timing $coupling
set block [ord::get_db_block]
set chosen {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[ord::dbu_to_microns [[$net getWire] getLength]] > 100 && $net ni $chosen} {
            lappend chosen $net
        }
    }
}
puts "crosstalk_spacing: [llength $chosen] nets get twice the spacing"

# Spacing rule and routing again
# Twice the layer's own spacing on every layer halves the coupling to the next track and lets the router keep
# the neighbours off.
create_ndr -name crosstalk_spacing -spacing *2
global_route -start_incremental
foreach net $chosen {
    assign_ndr -ndr crosstalk_spacing -net [$net getName]
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/crosstalk_spacing_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
check_antennas

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "crosstalk_spacing: coupling %s setup %.3f ns, hold %.3f ns" $coupling [sta::worst_slack -max] [sta::worst_slack -min]]
layout_plain_timing
report_stage crosstalk_spacing

save_stage crosstalk_spacing
