# Clock report of a routed level at ss
source scripts/flat_design.tcl

set level $env(LEVEL)
set mode $env(MODE)

proc late {pin} {
    get_property $pin arrival_max_rise
}

proc early {pin} {
    get_property $pin arrival_min_rise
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

run_check "clock report $level $mode" {
    load_level $level ss
    read_mode $level $mode
    file mkdir [file dirname $env(REPORT)]
    set report [open $env(REPORT) w]
    puts $report [format "%-10s %-60s %9s %9s" clock pin late early]

    # SRAM clock pins have no register arc, so all_registers leaves them out.
    set srams [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"]
    set sram_pins [get_pins -quiet -of_objects $srams -filter "name =~ clk*"]

    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {![llength $clocks]} {
        error "no clock in the $mode constraints"
    }

    # Insertion and skew by clock
    foreach name $clocks {
        set clock [get_clocks $name]
        set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
        foreach pin $sram_pins {
            if {$name in [lmap found [get_property $pin clocks] {get_name $found}]} { lappend sinks $pin }
        }
        if {![llength $sinks]} {
            verdict 0 "$name sinks" "no register or SRAM clock pin on $name"
            continue
        }
        set sram_count 0
        set worst_late -1e9
        set least_late 1e9
        set best_early 1e9
        foreach pin $sinks {
            set late_time [late $pin]
            set early_time [early $pin]
            if {$late_time eq "" || $early_time eq "" || abs($late_time) > 1e20 || abs($early_time) > 1e20} {
                verdict 0 "$name arrival" "no arrival at [get_full_name $pin]"
                continue
            }
            if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} { incr sram_count }
            puts $report [format "%-10s %-60s %9.3f %9.3f" $name [get_full_name $pin] $late_time $early_time]
            if {$late_time > $worst_late} {
                set worst_late $late_time
                set worst_pin [get_full_name $pin]
            }
            if {$late_time < $least_late} { set least_late $late_time }
            if {$early_time < $best_early} {
                set best_early $early_time
                set early_pin [get_full_name $pin]
            }
        }
        set shared [shared_point $clock]
        set credit [expr {[late $shared] - [early $shared]}]
        set skew [expr {$worst_late - $best_early - $credit}]

        puts [format "clock %s: %d sinks (%d SRAM clock pins), late insertion %.3f to %.3f ns, early from %.3f ns" \
            $name [llength $sinks] $sram_count $least_late $worst_late $best_early]
        puts [format "clock %s: shared path to %s, credit %.3f ns" $name [get_full_name $shared] $credit]
        verdict [expr {$worst_late <= $env(INSERTION_LIMIT)}] "$name insertion" \
            [format "%.3f ns at %s (limit %s)" $worst_late $worst_pin $env(INSERTION_LIMIT)]
        verdict [expr {$skew <= $env(SKEW_LIMIT)}] "$name skew" \
            [format "%.3f ns, late %.3f at %s, early %.3f at %s, shared %.3f (limit %s); spread of late arrivals %.3f ns" \
                $skew $worst_late $worst_pin $best_early $early_pin $credit $env(SKEW_LIMIT) \
                [expr {$worst_late - $least_late}]]
    }

    # Sector taps
    # A tap's arrival is taken at the cells inside the sector that its clk pin drives, where the sector's own
    # tree starts.
    if {$level eq "ctu_top"} {
        set taps {}
        foreach sector {u_sector0 u_sector1 u_sector2 u_sector3} {
            set net [get_nets -quiet $sector/clk]
            set loads [expr {[llength $net] ? [leaf_loads $net] : {}}]
            if {![llength $loads]} {
                verdict 0 "$sector tap" "nothing inside $sector is driven from its clk pin"
                continue
            }
            set arrival [tcl::mathfunc::max {*}[lmap load $loads {late $load}]]
            dict set taps $sector $arrival
            puts [format "tap %s/clk: late arrival %.3f ns at %d loads" $sector $arrival [llength $loads]]
            puts $report [format "%-10s %-60s %9.3f" tap $sector/clk $arrival]
        }
        if {[dict size $taps] == 4} {
            set times [dict values $taps]
            set difference [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
            set listing [join [lmap {sector time} $taps {format "%s %.3f" $sector $time}] ", "]
            verdict [expr {$difference <= $env(TAP_LIMIT)}] taps \
                [format "sector taps %s within %.3f ns (limit %s)" $listing $difference $env(TAP_LIMIT)]
        }
    }
    close $report
}
