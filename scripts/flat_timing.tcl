# Flat timing of one mode and corner, with each sector's own netlist and parasitics
source scripts/flat_design.tcl

set level $env(LEVEL)
set mode $env(MODE)
set corner $env(CORNER)

proc known {slack} {
    expr {$slack ne "" && abs($slack) < 1e20}
}

# The paths of each group pass one of its sector pins. Both ends of every such link are registers, so each
# group has a worst path in every mode where it is timed. The chains hop between the sectors and the spine
# in shift, and in capture the last flop of each sector chain still launches into the next one's scan input.
set groups [dict create \
    ring {ring_in_valid ring_in_data* ring_out_valid ring_out_data*} \
    spine {mrg_valid mrg_data* mrg_free mrg_ready tq_valid tq_data* tq_ready}]
if {$mode in {shift capture}} {
    dict set groups scan {scan_in* scan_out*}
}

run_check "flat timing $level $mode $corner" {
    load_level $level $corner
    read_mode $level $mode
    set report [open $env(REPORT) w]
    set paths $env(REPORT).paths
    puts $report "flat timing of $level, mode $mode, corner $corner"

    # Whole design
    set setup_wns [sta::worst_slack -max]
    set hold_wns [sta::worst_slack -min]
    if {![known $setup_wns] || ![known $hold_wns]} {
        error "no timed path"
    }
    set setup_tns [sta::total_negative_slack -max]
    set summary [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $setup_wns $setup_tns $hold_wns]
    puts "flat $mode $corner: $summary"
    puts $report $summary
    verdict [expr {$setup_wns >= 0.0}] "$mode $corner setup" [format "WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
    verdict [expr {$hold_wns >= 0.0}] "$mode $corner hold" [format "WNS %.3f ns" $hold_wns]
    report_checks -path_delay max -group_path_count 5 -digits 3 -format full_clock_expanded > $paths
    report_checks -path_delay min -group_path_count 5 -digits 3 -format full_clock_expanded >> $paths

    # Links between the levels
    if {$level eq "ctu_top"} {
        dict for {group patterns} $groups {
            set pins {}
            foreach sector {u_sector0 u_sector1 u_sector2 u_sector3} {
                foreach pattern $patterns {
                    lappend pins {*}[get_pins -quiet $sector/$pattern]
                }
            }
            if {![llength $pins]} {
                verdict 0 "$mode $corner $group" "no sector pin matches $patterns"
                continue
            }
            foreach {delay side} {max setup min hold} {
                set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
                if {![llength $ends]} {
                    verdict 0 "$mode $corner $group $side" "no timed path through [llength $pins] sector pins"
                    continue
                }
                set end [lindex $ends 0]
                set slack [get_property $end slack]
                set start_name [get_full_name [get_property $end startpoint]]
                set end_name [get_full_name [get_property $end endpoint]]
                set detail [format "worst %.3f ns from %s to %s" $slack $start_name $end_name]
                verdict [expr {$slack >= 0.0}] "$mode $corner $group $side" $detail
                puts $report "$group $side: $detail"
                report_checks -through $pins -path_delay $delay -digits 3 -format full_clock_expanded >> $paths
            }
        }
    }
    close $report
}
