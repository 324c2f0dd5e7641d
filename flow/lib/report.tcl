# Stage reports

proc report_stage {stage} {
    set file $::build_dir/reports/$stage.rpt
    file mkdir [file dirname $file]
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {__(decap|fill)_} [$master getName]]} continue
        incr cells
        set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set summary [format "%s: %d cells, %.0f um2 of cells, utilization %.1f%%, wns %.3f ns, tns %.2f ns, hold wns %.3f ns, hold buffers %.2f%% of cell area" \
        $stage $cells $area [expr {100.0 * $area / $core_area}] [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [expr {100.0 * $hold_area / $area}]]
    puts $summary
    set channel [open $file w]
    puts $channel $summary
    close $channel
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
}

proc report_clock_tree {stage corners} {
    set file $::build_dir/reports/$stage.rpt
    foreach corner $corners {
        report_clock_latency -corner $corner -digits 3 >> $file
        report_clock_skew -corner $corner -digits 3 >> $file
        report_clock_skew -hold -corner $corner -digits 3 >> $file
        report_clock_latency -corner $corner -digits 3
    }
}
