# Timing of one level, mode and corner without and with the router's estimate of crosstalk
source scripts/flat_design.tcl

set level $env(LEVEL)
set view $env(VIEW)
set mode $env(MODE)
set corner $env(CORNER)
set coupling $env(COUPLING)
set name "$level $view"

proc known {slack} {
    expr {$slack ne "" && abs($slack) < 1e20}
}

# The estimate finds the neighbours of each net in the routed wires, so a level is read from its database.
# The flat top has no database of its own, and there the estimate takes each net's wire alone.
proc load_layout {level corner} {
    set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    set libraries [dict create \
        ss $library_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
        tt $library_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
        ff $library_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
    if {![dict exists $libraries $corner]} {
        error "no cell library for corner $corner"
    }
    foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(LAYOUT_LEFS)] {
        if {![file readable $lef]} { error "no LEF $lef" }
        read_lef $lef
    }
    read_liberty [dict get $libraries $corner]
    if {$level eq "ctu_sector"} {
        set spef [required_file SECTOR_SPEF_$corner]
    } else {
        # The SRAMs have a typical view only, which stands in at every corner.
        foreach lib [concat $::env(SRAM_LIBS) [list [required_file SECTOR_VIEW_$corner]]] {
            if {![file readable $lib]} { error "no view $lib" }
            read_liberty $lib
        }
        set spef [required_file TOP_SPEF_$corner]
    }
    read_db [required_file LAYOUT_DB]
    read_spef $spef
    check_driven_annotation
}

# The top alone has 1.2% of its drivers bare, most of them SRAM outputs and carry outputs that drive
# nothing, so only drivers with a load count here.
proc check_driven_annotation {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "report_parasitic_annotation gave no count: $text"
    }
    set listed [regexp -inline -- {unannotated drivers\.\n(.*?)\n?Found \d+ partially} $text]
    set names [split [string trim [lindex $listed 1]] "\n"]
    if {[llength $names] != $count} {
        error "report_parasitic_annotation listed [llength $names] of $count bare drivers"
    }
    set block [ord::get_db_block]
    set bare 0
    foreach name $names {
        set name [string trim $name]
        set term [$block findITerm $name]
        if {$term eq "NULL"} { set term [$block findBTerm $name] }
        if {$term eq "NULL"} { error "unannotated driver $name not found" }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr bare
        }
    }
    set nets [llength [get_nets -hierarchical *]]
    verdict [expr {$bare <= 0.01 * $nets}] parasitics \
        "$bare of about $nets nets with loads have no parasitics ([expr {$count - $bare}] bare drivers drive nothing, at most 1%)"
}

proc worst_slacks {} {
    set slacks [list [sta::worst_slack -max] [sta::worst_slack -min]]
    foreach slack $slacks {
        if {![known $slack]} { error "no timed path" }
    }
    return $slacks
}

# Worst ends of one side, as {slack pin} pairs
proc worst_ends {delay count} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    return [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
}

proc end_slack {delay name} {
    set end [get_pins -quiet $name]
    if {![llength $end]} { set end [get_ports -quiet $name] }
    if {![llength $end]} { error "no end $name" }
    set paths [find_timing_paths -path_delay $delay -to $end -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

run_check "crosstalk $name $mode $corner" {
    source [required_file TIMING_HOOKS]
    if {$view eq "flat"} {
        load_level $level $corner
    } else {
        load_layout $level $corner
    }
    read_mode $level $mode
    set report [open $env(REPORT) w]
    set paths $env(REPORT).paths
    puts $report "timing of $name without and with crosstalk (coupling $coupling), mode $mode, corner $corner"

    # As the other checks time it
    lassign [worst_slacks] plain_setup plain_hold

    # Reference: the same timing under the estimate with coupling left out
    layout_crosstalk_timing 1
    lassign [worst_slacks] reference_setup reference_hold

    # Coupled
    layout_crosstalk_timing $coupling
    lassign [worst_slacks] coupled_setup coupled_hold
    report_checks -path_delay max -group_path_count 5 -digits 3 -format full_clock_expanded > $paths
    report_checks -path_delay min -group_path_count 5 -digits 3 -format full_clock_expanded >> $paths
    set ends [dict create max [worst_ends max 5] min [worst_ends min 5]]

    # The coupled worst ends as the reference times them
    layout_crosstalk_timing 1
    foreach {delay side} {max setup min hold} {
        foreach end [dict get $ends $delay] {
            lassign $end slack pin
            set before [end_slack $delay $pin]
            if {![known $before]} { error "no $side path to $pin without coupling" }
            set line [format "path %s %s %s: %.3f ns without, %.3f ns with coupling, change %+.3f ns at %s" \
                $mode $corner $side $before $slack [expr {$slack - $before}] $pin]
            puts "crosstalk $line"
            puts $report $line
        }
    }

    foreach side {setup hold} {
        set plain [set plain_$side]
        set before [set reference_$side]
        set after [set coupled_$side]
        set change [expr {$after - $before}]
        set line [format "%s %s %s: WNS %.3f ns without coupling, %.3f ns with, change %+.3f ns (plain timing %.3f ns)" \
            $mode $corner $side $before $after $change $plain]
        puts "crosstalk $line"
        puts $report $line
        verdict [expr {$after >= 0.0}] "$mode $corner $side" [format "WNS %.3f ns with coupling %s" $after $coupling]
        # The reference must time as the other checks do, or the change is not that of coupling alone.
        verdict [expr {abs($before - $plain) <= 0.001}] "$mode $corner $side reference" \
            [format "%.3f ns without coupling against %.3f ns in plain timing" $before $plain]
    }
    # A tool that ignores the factor would leave both sides as they were, which is no estimate.
    if {$coupling != 1} {
        verdict [expr {$coupled_setup != $reference_setup || $coupled_hold != $reference_hold}] "$mode $corner estimate" \
            "coupling $coupling moves the worst slacks"
    }
    close $report
}
