# Port budgets of the sector in its four placed contexts, for one mode and corner of the flat top
source scripts/flat_design.tcl

set mode $env(MODE)
set corner $env(CORNER)
# Setup is judged at ss and hold at ff, as the specification's targets stand; tt gets both.
set sides [dict get {ss setup tt {setup hold} ff hold} $corner]
set sectors {u_sector0 u_sector1 u_sector2 u_sector3}

proc known {value} {
    expr {$value ne "" && abs($value) < 1e20}
}

proc leaf_pins {net} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical]} { lappend pins $pin }
    }
    return $pins
}

# Leaf pins on the sector's side of a sector pin
proc inner_pins {pin} {
    set net [get_nets -quiet [get_full_name $pin]]
    expr {[llength $net] ? [leaf_pins $net] : {}}
}

# Leaf pins on the top's side, or inside the next sector where the net runs straight to it
proc outer_pins {pin} {
    set found {}
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach other [get_pins -quiet -of_objects $net] {
            if {![get_property $other is_hierarchical]} {
                lappend found $other
            } elseif {[get_full_name $other] ne [get_full_name $pin]} {
                lappend found {*}[inner_pins $other]
            }
        }
    }
    return $found
}

proc with_direction {pins direction} {
    set kept {}
    foreach pin $pins {
        if {[get_property $pin direction] eq $direction} { lappend kept $pin }
    }
    return $kept
}

# Known rise and fall values of a timing property, such as arrival_max, over some pins
proc pin_values {pins property} {
    set values {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin ${property}_$edge]
            if {[known $value]} { lappend values $value }
        }
    }
    return $values
}

# The first entry whose name matches the port, or its bus, binds.
proc budget_entry {entries port mode} {
    regsub {\[\d+\]$} $port {} bus
    foreach entry $entries {
        lassign $entry pattern modes
        if {[llength $modes] && $mode ni $modes} continue
        if {[string match $pattern $port] || [string match $pattern $bus]} { return $entry }
    }
    return {}
}

proc budget {entries port mode direction} {
    set entry [budget_entry $entries $port $mode]
    if {![llength $entry]} { return {} }
    lindex $entry [expr {$direction eq "input" ? 2 : 3}]
}

# Mean of the midpoints between early and late arrival at rising-edge registers, as the budgets count it.
# Clock gates and macros are no registers of the tree.
proc mean_arrivals {clock sectors} {
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set sums {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {$gate} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![known $late] || ![known $early]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set owner top
        regexp {^([^/]+)/} [get_full_name $pin] -> owner
        if {$owner ni $sectors} { set owner top }
        dict lappend sums $owner [expr {($late + $early) / 2.0 - $rise}]
    }
    set means {}
    foreach owner [list {*}$sectors top] {
        if {![dict exists $sums $owner]} {
            error "[get_name $clock] reaches no register of $owner"
        }
        set times [dict get $sums $owner]
        dict set means $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $owner,count [llength $times]
    }
    return $means
}

proc clock_name {clock} {
    expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}
}

# Report lines, on the terminal and in the report with the worst path
proc judge {ok item detail {path ""}} {
    verdict $ok $item $detail
    puts $::report "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail[expr {$path eq "" ? "" : ", worst path $path"}]"
}

proc note {word item detail} {
    puts "$word $item: $detail"
    puts $::report "$word $item: $detail"
}

# Budgets, groups and the modes that must time them
source $env(BUDGET_TABLE)

set groups {
    trg {trg_*}
    tag {tag_*}
    mrg {mrg_*}
    tq {tq_*}
    ring {ring_*}
    scan {scan_in* scan_out*}
    rst_n {rst_n}
    scan_en {scan_en}
    scan_mode {scan_mode}
}
set test_groups {scan_en scan_mode}

# Each top mode has the sector mode of its name.
set sector_mode $mode
# In scan_mode every sector reset follows the trig_rst_n port through the top's bypass, an asynchronous input,
# so rst_n is timed on a clock in func only.
set timed_groups [dict get {
    func {trg tag mrg tq ring rst_n}
    shift {scan}
    capture {trg tag mrg tq ring scan scan_en}
} $mode]

run_check "port budgets ctu_top $mode $corner" {
    load_level ctu_top $corner
    read_mode ctu_top $mode
    file mkdir [file dirname $env(REPORT)]
    set report [open $env(REPORT) w]
    puts $report "port budgets of the sectors in the flat top, mode $mode, corner $corner ([join $sides { and }])"

    # Mode clock at the sector taps
    set clocks {}
    foreach sector $sectors {
        set loads [with_direction [inner_pins [get_pins -quiet $sector/clk]] input]
        if {![llength $loads]} {
            error "nothing inside $sector is driven from its clk pin"
        }
        foreach load $loads {
            foreach clock [get_property $load clocks] { dict set clocks [get_name $clock] 1 }
        }
    }
    if {[dict size $clocks] != 1} {
        error "the sector taps carry [expr {[dict size $clocks] ? [join [dict keys $clocks] {, }] : {no clock}}] in $mode"
    }
    set clock_name [lindex [dict keys $clocks] 0]
    set clock [get_clocks $clock_name]
    set period [get_property $clock period]
    set entry [lsearch -inline -index 0 $sector_uncertainty $clock_name]
    if {![llength $entry]} {
        error "the sector's configuration gives no uncertainty for $clock_name"
    }
    lassign $entry - hold_uncertainty setup_uncertainty
    note budget "$mode $corner clock $clock_name" [format "period %.3f ns, uncertainty %.3f ns setup and %.3f ns hold" \
        $period $setup_uncertainty $hold_uncertainty]

    # Mean arrivals
    set means [mean_arrivals $clock $sectors]
    foreach owner [list {*}$sectors top] {
        note budget "$mode $corner mean arrival $owner" [format "%.3f ns over %d registers" \
            [dict get $means $owner] [dict get $means $owner,count]]
    }
    set top_mean [dict get $means top]

    foreach group $test_groups {
        set entry [budget_entry $sector_budgets $group $sector_mode]
        if {![llength [lindex $entry 2]] && ![llength [lindex $entry 3]]} {
            note NOTE $group "no budget in the sector's configuration, not reported"
            dict unset groups $group
        }
    }

    foreach side $sides {
        set delay [dict get {setup max hold min} $side]
        foreach sector $sectors {
            set mean [dict get $means $sector]
            dict for {group patterns} $groups {
                set pins {}
                foreach pattern $patterns {
                    lappend pins {*}[get_pins -quiet $sector/$pattern]
                }
                if {![llength $pins]} {
                    judge 0 "$sector $group" "no pin matches $patterns"
                    continue
                }

                foreach direction {input output} {
                    set group_pins [with_direction $pins $direction]
                    if {![llength $group_pins]} continue
                    set item "$sector $group $mode $side $direction"
                    set results {}
                    set shares {}
                    set untimed {}
                    foreach pin $group_pins {
                        set port [get_property $pin name]
                        set limits [budget $sector_budgets $port $sector_mode $direction]
                        if {[llength $limits] != 2} {
                            error "no $direction budget for $port in the sector's configuration"
                        }
                        lassign $limits low high

                        # Is the pin on a path that the mode's clock launches and captures?
                        set ends [find_timing_paths -through $pin -path_delay $delay]
                        set end [lindex $ends 0]
                        if {![llength $ends] || ![known [get_property $end slack]]} {
                            lappend untimed "$port: no path"
                            continue
                        }
                        set launch [clock_name [get_property $end startpoint_clock]]
                        set capture [clock_name [get_property $end endpoint_clock]]
                        set start [get_full_name [get_property $end startpoint]]
                        set finish [get_full_name [get_property $end endpoint]]
                        set path "$start to $finish"
                        if {$launch ne $clock_name || $capture ne $clock_name} {
                            lappend untimed [format "%s: path from %s on %s to %s" $port $start \
                                [expr {$launch eq "" ? "no clock" : $launch}] [expr {$capture eq "" ? "no clock" : $capture}]]
                            continue
                        }

                        # An input's figure is its arrival after the sector's mean. An output's is the time that the outside
                        # takes, since the sector's own check needs its data at the pin by mean + period - uncertainty -
                        # budget for setup and no earlier than mean + hold uncertainty - budget for hold. The wire across
                        # the sector edge has no timing node at the pin, so it is counted on the side that errs safe:
                        # against the top at setup and left out at hold.
                        if {$direction eq "input" && $side eq "setup"} {
                            set values [pin_values [with_direction [inner_pins $pin] input] arrival_max]
                        } elseif {$direction eq "input"} {
                            set values [pin_values [with_direction [outer_pins $pin] output] arrival_min]
                        } elseif {$side eq "setup"} {
                            set inside [inner_pins $pin]
                            if {[llength [with_direction $inside input]]} {
                                error "$port also drives cells inside $sector, so its required time is not the top's"
                            }
                            set values [pin_values [with_direction $inside output] required_max]
                        } else {
                            set values [pin_values [with_direction [outer_pins $pin] input] required_min]
                        }
                        if {![llength $values]} {
                            error "[get_full_name $pin] is on a timed path but its pins have no $side time"
                        }
                        switch $direction,$side {
                            input,setup { set figure [expr {[tcl::mathfunc::max {*}$values] - $mean}] }
                            input,hold { set figure [expr {[tcl::mathfunc::min {*}$values] - $mean}] }
                            output,setup { set figure [expr {$mean + $period - $setup_uncertainty - [tcl::mathfunc::min {*}$values]}] }
                            output,hold { set figure [expr {$mean + $hold_uncertainty - [tcl::mathfunc::max {*}$values]}] }
                        }
                        set margin [expr {$side eq "setup" ? $high - $figure : $figure - $low}]
                        lappend results [list $margin $figure [expr {$side eq "setup" ? $high : $low}] $port $path]

                        # Camera links: the top's share between its own port and the sector pin, as the figure at the pin
                        # less the port's own figure, which counts from the top's mean. Path points are not read, because
                        # the router's stop resolving after about a thousand path ends in one session.
                        if {$side eq "setup" && $group in {trg tag}} {
                            set outer_port [expr {$direction eq "input" ? $start : $finish}]
                            if {[string first / $outer_port] >= 0 || ![llength [get_ports -quiet $outer_port]]} {
                                error "the worst path through [get_full_name $pin] does not run to a top port"
                            }
                            set chip [budget $top_budgets $outer_port $mode $direction]
                            if {[llength $chip] != 2} {
                                error "no $direction budget for the top port $outer_port in $mode"
                            }
                            set property [expr {$direction eq "input" ? "arrival_max" : "required_max"}]
                            set times [pin_values [get_ports $outer_port] $property]
                            if {![llength $times]} {
                                error "the top port $outer_port has no $property"
                            }
                            if {$direction eq "input"} {
                                set port_figure [expr {[tcl::mathfunc::max {*}$times] - $top_mean}]
                            } else {
                                set port_figure [expr {$top_mean + $period - $setup_uncertainty - [tcl::mathfunc::min {*}$times]}]
                            }
                            set share [expr {$figure - $port_figure}]
                            set allowance [expr {$high - [lindex $chip 1]}]
                            lappend shares [list [expr {$allowance - $share}] $share $allowance $port $outer_port $port_figure [lindex $chip 1]]
                        }
                    }

                    # Verdict of the group
                    set count [llength $group_pins]
                    set timed [llength $results]
                    set must [expr {$group in $timed_groups}]
                    if {!$timed} {
                        set detail "no path on $clock_name through its $count pins ([lindex $untimed 0])"
                        if {$must} {
                            judge 0 $item "$detail, which mode $mode must time"
                        } else {
                            note UNTIMED $item $detail
                        }
                        continue
                    }
                    lassign [lindex [lsort -real -index 0 $results] 0] margin figure limit port path
                    set bound [expr {$side eq "setup" ? "at most" : "at least"}]
                    set detail [format "%.3f ns at %s, budget %s %s ns, %d of %d pins timed on %s" \
                        $figure $port $bound $limit $timed $count $clock_name]
                    if {$timed < $count} {
                        append detail " ([lindex $untimed 0])"
                    }
                    judge [expr {$margin >= 0.0 && (!$must || $timed == $count)}] $item $detail $path

                    if {[llength $shares]} {
                        lassign [lindex [lsort -real -index 0 $shares] 0] margin share allowance port outer_port port_figure chip
                        set detail [format "%.3f ns between the top port %s (%.3f ns, chip budget %s ns) and %s, the top keeps at most %.3f ns" \
                            $share $outer_port $port_figure $chip $sector/$port $allowance]
                        judge [expr {$margin >= 0.0}] "$sector $group $mode share $direction" $detail
                    }
                }
            }
        }
    }
    close $report
}
