# Clock report of a routed level in one mode at one corner
source scripts/flat_design.tcl

set level $env(LEVEL)
set mode $env(MODE)
set corner $env(CORNER)

proc late {pin} {
    get_property $pin arrival_max_rise
}

proc early {pin} {
    get_property $pin arrival_min_rise
}

proc known {time} {
    expr {$time ne "" && abs($time) < 1e20}
}

proc leaf_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} { lappend loads $pin }
    }
    return $loads
}

# The clock path that every sink shares runs from the source pin through cells with a single load, up to the
# first branch. OCV on it cancels between any two sinks, so its late and early difference is credited to skew.
proc shared_point {clock} {
    set pin [lindex [get_property $clock sources] 0]
    for {set step 0} {$step < 50} {incr step} {
        set loads [leaf_loads [get_nets -of_objects $pin]]
        if {[llength $loads] != 1} { return $pin }
        set outputs [get_pins -quiet -of_objects [get_cells -of_objects [lindex $loads 0]] -filter "direction == output"]
        if {[llength $outputs] != 1} { return [lindex $loads 0] }
        set pin [lindex $outputs 0]
    }
    return $pin
}

# Pins of a sink's late (max) or early (min) clock path, from the clock source to the sink
proc clock_path {pin delay} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $delay]
    if {$path eq "" || $path eq "NULL"} {
        error "no clock path to [get_full_name $pin]"
    }
    lreverse [$path pins]
}

proc common_prefix {first second} {
    set length 0
    foreach a $first b $second {
        if {$a ne $b} break
        incr length
    }
    lrange $first 0 [expr {$length - 1}]
}

# Output pin of the root mux that a clock port drives
proc root_mux {port} {
    set loads [leaf_loads [get_nets -of_objects [get_ports $port]]]
    if {[llength $loads] != 1} {
        error "$port drives [llength $loads] pins, not a single root mux"
    }
    get_pins -of_objects [get_cells -of_objects [lindex $loads 0]] -filter "direction == output"
}

proc clock_names {pin} {
    lmap clock [get_property $pin clocks] {get_name $clock}
}

# Least, mean and most of a list of times
proc statistics {times} {
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# Lines of the report by section
set sections {}
proc row {section line} {
    dict lappend ::sections $section $line
}

# A part of a clock's skew, as a line of the log and a row of the report's breakdown
proc part {clock label value detail} {
    set figure [expr {$value eq "" ? "" : [format "%.3f ns" $value]}]
    set line "skew $clock part: $label"
    if {$figure ne ""} { append line " $figure" }
    if {$detail ne ""} { append line ", $detail" }
    puts $line
    row breakdown [string trimright [format "  %-46s %9s   %s" $label $figure $detail]]
}

proc judge {ok item detail} {
    verdict $ok $item $detail
    row verdicts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

run_check "clock report $level $mode $corner" {
    load_level $level $corner
    read_mode $level $mode
    file mkdir [file dirname $env(REPORT)]

    # SRAM clock pins are added where all_registers leaves them out.
    set srams [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"]
    set sram_pins [get_pins -quiet -of_objects $srams -filter "name =~ clk*"]

    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {![llength $clocks]} {
        error "no clock in the $mode constraints"
    }

    # Root muxes and sector taps
    # A tap's arrival is taken at the cells inside the sector that its clk pin drives, where the sector's own
    # tree starts.
    set sectors {}
    set group_order registers
    if {$level eq "ctu_top"} {
        set trig_mux [root_mux trig_clk]
        set pclk_mux [root_mux pclk]
        set sectors {u_sector0 u_sector1 u_sector2 u_sector3}
        set group_order [concat $sectors spine SRAM pclk]
        foreach sector $sectors {
            set net [get_nets -quiet $sector/clk]
            set loads [expr {[llength $net] ? [leaf_loads $net] : {}}]
            if {![llength $loads]} {
                error "nothing inside $sector is driven from its clk pin"
            }
            set tap_late($sector) [tcl::mathfunc::max {*}[lmap load $loads {late $load}]]
            set tap_early($sector) [tcl::mathfunc::min {*}[lmap load $loads {early $load}]]
            if {![known $tap_late($sector)] || ![known $tap_early($sector)]} {
                error "no clock arrives at $sector/clk"
            }
        }
    }

    # Sinks by clock and group
    # A sink inside a sector belongs to that sector's group and an SRAM clock pin to the SRAMs. A register of
    # the top belongs to pclk when its clock path passes the pclk root mux, else to the spine.
    set pins_file [open [file rootname $env(REPORT)].pins w]
    puts $pins_file [format "%-10s %-10s %-72s %8s %8s" clock group pin late early]
    foreach name $clocks {
        set sinks [all_registers -clock [get_clocks $name] -edge_triggered -clock_pins]
        foreach pin $sram_pins {
            if {$name in [clock_names $pin] && $pin ni $sinks} { lappend sinks $pin }
        }
        if {![llength $sinks]} {
            judge 0 "$name sinks" "no register or SRAM clock pin on $name"
            continue
        }
        foreach pin $sinks {
            set late_time [late $pin]
            set early_time [early $pin]
            set pin_name [get_full_name $pin]
            if {![known $late_time] || ![known $early_time]} {
                judge 0 "$name arrival" "no arrival at $pin_name"
                continue
            }
            if {$level eq "ctu_sector"} {
                set group registers
            } elseif {![regexp {^(u_sector\d)/} $pin_name -> group]} {
                set late_path($pin) [clock_path $pin max]
                if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
                    set group SRAM
                } elseif {$pclk_mux in $late_path($pin)} {
                    set group pclk
                } else {
                    set group spine
                }
            }
            lappend members($name,$group) [list $pin $late_time $early_time]
            set group_of($pin) $group
            puts $pins_file [format "%-10s %-10s %-72s %8.3f %8.3f" $name $group $pin_name $late_time $early_time]
        }
    }
    close $pins_file

    # Insertion by clock and group
    row insertion [format "%-10s %6s %5s   %-28s   %-28s" clock sinks SRAM "late:  least    mean    most" \
        "early: least    mean    most"]
    row groups [format "%-10s %-10s %6s   %-28s   %s" clock group sinks "late:  least    mean    most" "early: least"]
    set timed_clocks {}
    foreach name $clocks {
        set sinks {}
        set sram_count 0
        foreach group $group_order {
            if {![info exists members($name,$group)]} continue
            set list $members($name,$group)
            lappend sinks {*}$list
            if {$group eq "SRAM"} { set sram_count [llength $list] }
            lassign [statistics [lmap sink $list {lindex $sink 1}]] least mean most
            set early_least [tcl::mathfunc::min {*}[lmap sink $list {lindex $sink 2}]]
            set group_mean($name,$group) $mean
            row groups [format "%-10s %-10s %6d   %12.3f %7.3f %7.3f   %12.3f" $name $group [llength $list] \
                $least $mean $most $early_least]
            puts [format "group %s %s: %d sinks, late least %.3f mean %.3f most %.3f ns, early least %.3f ns" \
                $name $group [llength $list] $least $mean $most $early_least]
        }
        if {![llength $sinks]} continue
        lappend timed_clocks $name
        set sinks_of($name) $sinks
        lassign [statistics [lmap sink $sinks {lindex $sink 1}]] late_least late_mean late_most
        lassign [statistics [lmap sink $sinks {lindex $sink 2}]] early_least early_mean early_most
        row insertion [format "%-10s %6d %5d   %12.3f %7.3f %7.3f   %12.3f %7.3f %7.3f" $name [llength $sinks] \
            $sram_count $late_least $late_mean $late_most $early_least $early_mean $early_most]
        puts [format "clock %s: %d sinks (%d SRAM clock pins), late insertion least %.3f mean %.3f most %.3f ns, early least %.3f mean %.3f most %.3f ns" \
            $name [llength $sinks] $sram_count $late_least $late_mean $late_most $early_least $early_mean $early_most]
        set worst [lindex [lsort -real -decreasing -index 1 $sinks] 0]
        judge [expr {$late_most <= $env(INSERTION_LIMIT)}] "$name insertion" \
            [format "%.3f ns at %s (limit %s)" $late_most [get_full_name [lindex $worst 0]] $env(INSERTION_LIMIT)]
        set late_spread($name) [expr {$late_most - $late_least}]
    }

    foreach name $timed_clocks {
        if {![info exists members($name,SRAM)]} continue
        if {![dict exists $sections sram]} {
            row sram [format "%-10s %-60s %8s %8s" clock pin late early]
        }
        foreach sink $members($name,SRAM) {
            lassign $sink pin late_time early_time
            row sram [format "%-10s %-60s %8.3f %8.3f" $name [get_full_name $pin] $late_time $early_time]
        }
    }

    # Sector taps
    if {[llength $sectors]} {
        row taps [format "%-14s %8s %8s" tap late early]
        foreach sector $sectors {
            puts [format "tap %s/clk: late arrival %.3f ns, early %.3f ns" $sector $tap_late($sector) $tap_early($sector)]
            row taps [format "%-14s %8.3f %8.3f" $sector/clk $tap_late($sector) $tap_early($sector)]
        }
        set tap_times [lmap sector $sectors {set tap_late($sector)}]
        set tap_spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
        set listing [join [lmap sector $sectors {format "%s %.3f" $sector $tap_late($sector)}] ", "]
        judge [expr {$tap_spread <= $env(TAP_LIMIT)}] taps \
            [format "sector taps %s within %.3f ns (limit %s)" $listing $tap_spread $env(TAP_LIMIT)]
    }

    # Skew by clock
    # Skew is the latest late arrival less the earliest early one, less the credit on the path that every sink
    # shares. The breakdown splits it at the branch point where the clock paths of those two pins part: the OCV
    # on their common path that the credit leaves out, the difference of their mean arrivals below the branch
    # point, and the OCV there, which is half of late less early on each pin's own path.
    row skew [format "%-10s %7s %6s   %-8s %-8s %-7s %s" clock skew limit "late" "early" "credit" "shared path to"]
    foreach name $timed_clocks {
        set clock [get_clocks $name]
        lassign [lindex [lsort -real -decreasing -index 1 $sinks_of($name)] 0] worst_pin worst_late worst_early
        lassign [lindex [lsort -real -increasing -index 2 $sinks_of($name)] 0] best_pin best_late best_early
        set worst_name [get_full_name $worst_pin]
        set best_name [get_full_name $best_pin]
        set shared [shared_point $clock]
        set credit [expr {[late $shared] - [early $shared]}]
        set skew [expr {$worst_late - $best_early - $credit}]
        judge [expr {$skew <= $env(SKEW_LIMIT)}] "$name skew" \
            [format "%.3f ns, late %.3f at %s, early %.3f at %s, shared %.3f (limit %s); spread of late arrivals %.3f ns" \
                $skew $worst_late $worst_name $best_early $best_name $credit $env(SKEW_LIMIT) $late_spread($name)]
        row skew [format "%-10s %7.3f %6s   %-8.3f %-8.3f %-7.3f %s" $name $skew $env(SKEW_LIMIT) $worst_late $best_early \
            $credit [get_full_name $shared]]

        set common [common_prefix [clock_path $worst_pin max] [clock_path $best_pin min]]
        if {![llength $common]} {
            error "the clock paths of $worst_name and $best_name share no pin"
        }
        set branch [lindex $common end]
        set left_out [expr {[late $branch] - [early $branch] - $credit}]
        set worst_own_late [expr {$worst_late - [late $branch]}]
        set worst_own_early [expr {$worst_early - [early $branch]}]
        set best_own_late [expr {$best_late - [late $branch]}]
        set best_own_early [expr {$best_early - [early $branch]}]
        set worst_mean [expr {($worst_own_late + $worst_own_early) / 2.0}]
        set best_mean [expr {($best_own_late + $best_own_early) / 2.0}]
        set worst_ocv [expr {$worst_own_late - $worst_own_early}]
        set best_ocv [expr {$best_own_late - $best_own_early}]
        row breakdown ""
        row breakdown "$name, late pin $worst_name ($group_of($worst_pin)), early pin $best_name ($group_of($best_pin))"
        part $name "skew" $skew [format "late %.3f less early %.3f less %.3f shared to %s" $worst_late $best_early \
            $credit [get_full_name $shared]]
        part $name "common path OCV not credited" $left_out [format "the two paths part at %s, late %.3f, early %.3f" \
            [get_full_name $branch] [late $branch] [early $branch]]
        part $name "mean arrivals below the branch point" [expr {$worst_mean - $best_mean}] \
            [format "%.3f to the late pin against %.3f to the early pin" $worst_mean $best_mean]
        part $name "OCV below the branch point" [expr {($worst_ocv + $best_ocv) / 2.0}] \
            [format "half of late less early, %.3f to the late pin and %.3f to the early pin" $worst_ocv $best_ocv]

        if {[llength $sectors]} {
            set sector_sinks {}
            foreach sector $sectors {
                if {[info exists members($name,$sector)]} { lappend sector_sinks {*}$members($name,$sector) }
            }
            if {[llength $sector_sinks]} {
                part $name "sector tap spread, late" $tap_spread ""
            }
            if {[llength $sector_sinks] && [info exists group_mean($name,spine)]} {
                set sector_mean [lindex [statistics [lmap sink $sector_sinks {lindex $sink 1}]] 1]
                part $name "spine against sector registers, means" [expr {$group_mean($name,spine) - $sector_mean}] \
                    [format "late %.3f against %.3f" $group_mean($name,spine) $sector_mean]
            }
            foreach sector $sectors {
                if {![info exists members($name,$sector)]} continue
                lassign [statistics [lmap sink $members($name,$sector) {expr {[lindex $sink 1] - $tap_late($sector)}}]] \
                    least mean most
                part $name "$sector tree from its tap, late spread" [expr {$most - $least}] \
                    [format "%.3f to %.3f after the tap" $least $most]
            }

            # The spine tree starts at the last pin that the clock paths of every spine register and SRAM share.
            set spine_sinks {}
            foreach group {spine SRAM} {
                if {[info exists members($name,$group)]} { lappend spine_sinks {*}$members($name,$group) }
            }
            if {[llength $spine_sinks]} {
                set root_path $late_path([lindex $spine_sinks 0 0])
                foreach sink $spine_sinks {
                    set root_path [common_prefix $root_path $late_path([lindex $sink 0])]
                }
                set spine_root [lindex $root_path end]
                lassign [statistics [lmap sink $spine_sinks {expr {[lindex $sink 1] - [late $spine_root]}}]] least mean most
                part $name "spine tree from its root, late spread" [expr {$most - $least}] \
                    [format "%.3f to %.3f after %s (%.3f), registers and SRAMs" $least $most [get_full_name $spine_root] \
                        [late $spine_root]]
            }
        } else {
            part $name "tree from the clk pin, late spread" $late_spread($name) ""
        }

        # Path ahead of the root mux
        if {$level eq "ctu_top"} {
            set source [get_full_name [lindex [get_property $clock sources] 0]]
            foreach mux [list $trig_mux $pclk_mux] {
                if {$name ni [clock_names $mux]} continue
                set root_late($name,$mux) [late $mux]
                part $name "$source to [get_full_name $mux]" "" [format "late %.3f, early %.3f" [late $mux] [early $mux]]
            }
        }
    }

    # Functional path ahead of the root mux
    # In the test modes the root mux passes scan_clk and trig_clk is held. To set the two paths side by side, the
    # session reads the func constraints last, on top of the mode's own, and frees trig_clk, so that its path to
    # the mux is timed with the driver and the mux select of func mode.
    if {$level eq "ctu_top"} {
        set trig_source [get_full_name [get_ports trig_clk]]
        set test_clocks {}
        foreach name [clock_names $trig_mux] {
            if {[get_full_name [lindex [get_property [get_clocks $name] sources] 0]] ne $trig_source} {
                lappend test_clocks $name
            }
        }
        if {[llength $test_clocks]} {
            set mux_name [get_full_name $trig_mux]
            set folder [expr {[info exists env(CONSTRAINTS)] ? $env(CONSTRAINTS) : "constraints"}]
            read_sdc $folder/${level}_func.sdc
            unset_case_analysis [get_ports {trig_clk pclk}]
            set_propagated_clock [all_clocks]
            if {[clock_names $trig_mux] ne "trig_clk"} {
                error "with the func constraints read, $mux_name carries [clock_names $trig_mux], not trig_clk alone"
            }
            set reference_late [late $trig_mux]
            set reference_early [early $trig_mux]
            foreach name $test_clocks {
                part $name "trig_clk to $mux_name" "" [format "late %.3f, early %.3f, with the func constraints" \
                    $reference_late $reference_early]
                part $name "$name later than trig_clk at the root mux" \
                    [expr {$root_late($name,$trig_mux) - $reference_late}] "late"
            }
        }
    }

    # Report
    set netlists [list $env(SECTOR_NETLIST)]
    set spefs [list $env(SECTOR_SPEF_$corner)]
    if {$level eq "ctu_top"} {
        set netlists [list $env(TOP_NETLIST) "$env(SECTOR_NETLIST) in each sector"]
        set spefs [list $env(TOP_SPEF_$corner) "$env(SECTOR_SPEF_$corner) in each sector"]
    }
    set cells [lsearch -all -inline -glob [lmap library [get_libs *] {get_name $library}] sky130_fd_sc_hd__*]
    set limits "insertion $env(INSERTION_LIMIT), skew $env(SKEW_LIMIT)"
    if {[llength $sectors]} { append limits ", sector taps $env(TAP_LIMIT)" }
    set report [open $env(REPORT) w]
    puts $report "Clock report of $level in mode $mode at corner $corner"
    puts $report ""
    foreach {key value} [list \
        netlists [join $netlists ", "] \
        parasitics [join $spefs ", "] \
        cells [join $cells ", "] \
        constraints "mode $mode, clocks propagated" \
        limits "$limits (ns)" \
        sinks "[file tail [file rootname $env(REPORT)]].pins lists every sink with its arrivals"] {
        puts $report [format "%-12s %s" $key $value]
    }
    puts $report ""
    puts $report "Times are in ns from the clock's source pin, late with the late derate of the constraints and early"
    puts $report "with the early derate."
    if {[llength $sram_pins]} {
        puts $report "The SRAMs have a typical view only, which stands in at every corner, so their figures are estimates."
    }
    foreach {section title} {
        verdicts "Results"
        insertion "Insertion at every register and SRAM clock pin"
        groups "Insertion by group"
        sram "SRAM clock pins"
        taps "Sector taps"
        skew "Skew"
        breakdown "Parts of the skew"
    } {
        if {![dict exists $sections $section]} continue
        puts $report ""
        puts $report $title
        puts $report [string repeat - [string length $title]]
        foreach line [dict get $sections $section] {
            puts $report $line
        }
    }
    close $report
}
