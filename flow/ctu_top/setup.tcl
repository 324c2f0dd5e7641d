# ctu_top settings, sourced by each stage script
set level ctu_top
set build_dir $env(BUILD_DIR)
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

# Kit
set platform $env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create \
    slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set rules_dir $env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [dict create \
    slow $rules_dir/rules.openrcx.sky130A.max.calibre \
    fast $rules_dir/rules.openrcx.sky130A.min.calibre]
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# Macros
# The SRAM views are run-time copies without the 0.04 ns pin caps (see the SDC) and with a gate area on
# every input for the antenna rules. Each SRAM has only a typical view, which stands in at every corner.
# The sector's views are its own abstract and timing models.
set store_macro sky130_sram_2kbyte_1rw1r_32x512_8
set queue_macro sky130_sram_1kbyte_1rw1r_32x256_8
set sector_macro ctu_sector
set views $build_dir/views
set macro_lefs [list $views/$store_macro.lef $views/$queue_macro.lef $views/$sector_macro.lef]
set macro_libs [dict create \
    slow [list $views/$store_macro.lib $views/$queue_macro.lib $views/${sector_macro}_ss.lib] \
    fast [list $views/$store_macro.lib $views/$queue_macro.lib $views/${sector_macro}_ff.lib]]

# Floorplan
# The die of RTL freeze
set die_size {2500.56 1942.08}
set core_margin 20.0
set buffer_margin 2.3
set buffer_gap 1.84
set sector_gap 40.0
set store_channel 60.0
set band_height 80.0
set queue_channel 60.0
set top_band 40.0
set sram_grid 6.9
set sram_offset 0.8
set macro_halo 10.0
# met5 carries the straps and the clock trees' long runs; signals stop at met4 as in the sectors.
set signal_layers met1-met4
set clock_layers met3-met5

# Constraints
set func_sdc constraints/ctu_top_func.sdc
set shift_sdc constraints/ctu_top_shift.sdc
set capture_sdc constraints/ctu_top_capture.sdc
set scan_enable scan_en

# Hold repair, routing and fill
set hold_margin 0.1
# Options of the router's own for hold repair come from the tool settings, which may set none.
set hold_options $::layout_hold_options
set setup_margin 0.1
# The repair on extracted wires times with the router's coupling estimate at the crosstalk check's factor.
# Under it a hold margin pays for coupling twice, so it keeps 0.05 ns in hand.
set crosstalk_coupling 2
set aim_hold_margin 0.05
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Scan
set scan_chains 4
set scan_band 12.0

# Placement
set place_density 0.55
set port_buffer sky130_fd_sc_hd__buf_4
set clock_port_buffer sky130_fd_sc_hd__clkbuf_4
set sector_rst_buffer sky130_fd_sc_hd__buf_16
set ring_return_delay sky130_fd_sc_hd__dlygate4sd3_1
set max_wire_length 800
# Sign-off extracts with the kit's own rules and read a few long nets up to 12% over the SDC's 0.75 ns at
# ss where the flow had met it, so design-rule repair keeps 30% in hand.
set slew_margin 30
set cap_margin 30

# Clock trees
# With clkbuf_16 alone the spine's tree came out two to three levels deeper, and its insertion moved by
# about 1 ns from one placement to the next; the smaller buffers keep it at five levels.
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 24
set cts_cluster_diameter 80
set gated_buffer sky130_fd_sc_hd__clkbuf_16
set gated_group 16
# At a skew bound of 0.15 ns the builder spent skew on timing, and the spine's registers spread over
# 0.39 ns once routed, twice the plan's share for a tree.
set cts_max_skew 0.05
set htree_buffer sky130_fd_sc_hd__clkbuf_16
# The spine's registers are aimed at the sectors' mean arrival. Flat timing at ff (run record 014) kept at
# least 0.35 ns of hold on every hop from a sector into the spine with the spine 0.09 ns early, so they
# need no lead for hold, and any lead adds to the skew.
set spine_lead 0.0
# The sector legs are slowed only when the spine misses its aim by more than this.
set spine_reach 0.03
set htree_delay_cells {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
}
set tree_window 0.06
set branch_slew 0.5
set leaf_slew 0.2
set pad_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set delay_cells {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc read_lefs {} {
    foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
        read_lef $lef
    }
}

proc read_libraries {corners} {
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        foreach lib [concat [list [dict get $::corner_libs $corner]] [dict get $::macro_libs $corner]] {
            read_liberty {*}$option $lib
        }
    }
}

# The three modes at every corner given: func from the flow's constraints, with scan_en left free, and
# shift and capture from their own.
proc read_func_mode {} {
    set_mode func
    read_flow_sdc
    set_propagated_clock [all_clocks]
}

proc read_test_modes {corners} {
    foreach mode {shift capture} sdc [list $::shift_sdc $::capture_sdc] {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode \
                -liberty [concat [list [dict get $::corner_libs $corner]] [dict get $::macro_libs $corner]]
        }
        read_strict_sdc $sdc
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc read_modes {corners} {
    read_func_mode
    read_test_modes $corners
}

# Clock arrivals
# Tap and register arrivals are late arrivals at the slow corner, derates included. With the test modes
# loaded a pin's arrival is the latest of every clock that reaches it, scan_clk's among them, so these are
# read in sessions that time func mode alone.
proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Late clock arrivals at the clock's own registers, macros and hardened blocks left out.
proc register_latencies {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![get_property [$pin instance] is_macro]} {
            lappend times [get_property $pin arrival_max_rise]
        }
    }
    return $times
}

proc mean_latency {clock} {
    set times [register_latencies $clock]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Least and most clock insertion that a block's Liberty view gives from its clock pin to its registers
# (min_clock_tree_path and max_clock_tree_path), at the given input slew.
proc view_clock_insertion {lib pin slew} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "$lib has no pin $pin"
    }
    set tree_pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
    set template_pattern {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}
    set times {}
    foreach kind {min max} {
        if {![regexp -start $start [string map [list KIND $kind] $tree_pattern] $text -> template values]} {
            error "$lib gives no ${kind}_clock_tree_path on $pin"
        }
        regexp [string map [list NAME $template] $template_pattern] $text -> slews
        set slews [split $slews ,]
        set values [split $values ,]
        set index 0
        while {$index < [llength $slews] - 2 && $slew > [lindex $slews [expr {$index + 1}]]} {
            incr index
        }
        lassign [lrange $slews $index [expr {$index + 1}]] s0 s1
        lassign [lrange $values $index [expr {$index + 1}]] v0 v1
        lappend times [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    return $times
}

# The four sector clock pins and the spine's tap, the input of the first buffer of the spine's tree.
proc clock_tap_pins {} {
    set pins {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
        if {[[$inst getMaster] getName] eq $::sector_macro} {
            lappend pins [$inst getName]/clk
        }
    }
    foreach iterm [[[ord::get_db_block] findNet htree_spine_tap_clk] getITerms] {
        if {[$iterm isInputSignal]} {
            set spine_tap [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return [concat $pins [list $spine_tap]]
}

# Mean arrival at the sectors' registers: the sector taps plus the mean of the least and most insertion
# that the slow view gives. The view is written with the derates, so its insertion is already late.
proc sector_latency {} {
    set taps [lrange [clock_tap_pins] 0 end-1]
    set arrival [expr {[tcl::mathop::+ {*}[lmap pin $taps {late_arrival $pin}]] / [llength $taps]}]
    set slew [get_property [get_pins [lindex $taps 0]] slew_max_rise]
    lassign [view_clock_insertion [lindex [dict get $::macro_libs slow] end] clk $slew] least most
    return [expr {$arrival + ($least + $most) / 2.0}]
}

# Where the spine's tree comes out later than the sectors' mean even with its branch at full speed, the two
# bar buffers and the two leg buffers of the H-tree are given one cell each, the same on the west and the
# east, the pair that brings the sectors' mean nearest the spine's. Each leg drives two taps, so the four
# taps stay matched, and the tap buffers, which drive the sectors' clk pins, keep their cell and the slew
# that the sectors' constraints assume. The estimate step is empty on extracted wires.
proc align_sector_legs {spine_mean estimate} {
    set block [ord::get_db_block]
    set bars [lmap name {htree_west htree_east} {$block findInst $name}]
    set legs [lmap name {htree_west_leg htree_east_leg} {$block findInst $name}]
    set best ""
    foreach bar $::htree_delay_cells {
        foreach leg $::htree_delay_cells {
            foreach inst [concat $bars $legs] name [list $bar $bar $leg $leg] {
                $inst setPlacementStatus PLACED
                $inst swapMaster [[ord::get_db] findMaster $name]
            }
            {*}$estimate
            set miss [expr {abs([sector_latency] - $spine_mean)}]
            if {$best eq "" || $miss < $best_miss} {
                set best [list $bar $leg]
                set best_miss $miss
            }
        }
    }
    lassign $best bar leg
    foreach inst [concat $bars $legs] name [list $bar $bar $leg $leg] {
        $inst swapMaster [[ord::get_db] findMaster $name]
    }
    {*}$estimate
    return "$bar at the bars and $leg at the legs"
}

proc report_clock_taps {stage} {
    file mkdir $::build_dir/reports
    set report [open $::build_dir/reports/${stage}_taps.rpt w]
    set root_pin [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects [get_pins htree_trunk/A]] -filter "direction == output"] 0]]
    set root_arrival [late_arrival $root_pin]
    puts $report [format "%-36s %8s %8s %8s" pin late early tree]
    puts $report [format "%-36s %8.3f %8.3f" $root_pin $root_arrival [get_property [get_pins $root_pin] arrival_min_rise]]
    foreach pin [clock_tap_pins] {
        puts $report [format "%-36s %8.3f %8.3f %8.3f" $pin [late_arrival $pin] [get_property [get_pins $pin] arrival_min_rise] \
            [expr {[late_arrival $pin] - $root_arrival}]]
    }
    puts $report ""
    puts $report [format "%-36s %8s %8s %8s" registers least mean most]
    foreach clock {trig_clk pclk} {
        set times [register_latencies $clock]
        puts $report [format "%-36s %8.3f %8.3f %8.3f" $clock [tcl::mathfunc::min {*}$times] [mean_latency $clock] \
            [tcl::mathfunc::max {*}$times]]
    }
    puts $report [format "%-36s %8s %8.3f" "sector registers, from the view" "" [sector_latency]]
    close $report
}

# Extracts the routed wires with the kit's rules for each corner, the largest RC for the slow corner and the
# smallest for the fast one, and times every scene on its own corner's wires. The platform's own rules read
# the long clock wires about 0.25 ns faster at ss than these, which sign-off uses.
proc time_extracted {stage} {
    foreach corner {slow fast} {
        set rules [dict get $::extraction_rules $corner]
        define_process_corner -ext_model_index 0 $rules
        extract_parasitics -ext_model_file $rules
        write_spef $::build_dir/${stage}_$corner.spef
    }
    foreach scene [get_scenes] {
        set corner [expr {[string match *fast [get_full_name $scene]] ? "fast" : "slow"}]
        read_spef -corner [get_full_name $scene] $::build_dir/${stage}_$corner.spef
    }
}

# Worst setup and hold slack of each mode and corner, printed and written beside the stage's report.
proc report_scenes {stage} {
    file mkdir $::build_dir/reports
    set channel [open $::build_dir/reports/${stage}_scenes.rpt w]
    foreach scene [get_scenes] {
        set line [get_full_name $scene]
        foreach {delay check} {max setup min hold} {
            set worst ""
            foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            append line [format " %s %s" $check [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
        }
        puts "$stage: $line"
        puts $channel $line
    }
    close $channel
}

# One line for each of the worst late paths: slack, logic depth (cells between the launching and capturing
# pins), start and end.
proc report_path_summary {file count} {
    set out [open $file w]
    puts $out [format "%9s %6s  %-70s %s" slack depth startpoint endpoint]
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set ends {}
        foreach pin [list $start $finish] {
            if {![$pin is_top_level_port]} {
                lappend ends [get_full_name [$pin instance]]
            }
        }
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set name [get_full_name [$pin instance]]
            if {$name ni $ends} {
                lappend cells $name
            }
        }
        puts $out [format "%9.3f %6d  %-70s %s" [get_property $end slack] [llength [lsort -unique $cells]] \
            [get_full_name $start] [get_full_name $finish]]
    }
    close $out
}
