source flow/ctu_top/setup.tcl

read_libraries {slow fast}
load_stage fill
set ::clock_tree_built 1
read_func_mode
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Spine and pclk trees on the extracted wires
# The estimates before routing read the long clock wires faster than the extracted ones, and the short
# ones slower, so the spine branch's two middle buffers (every pair of delay cells) and then the delay
# cells after the pclk mux (one by one, the last first) are sized again here, against the targets of the
# clock stage. This is done in func mode alone, where each register has one clock. A resized cell may
# move in the legalization below, so it is no longer fixed.
proc tune_on_wires {inst measure target} {
    $inst setPlacementStatus PLACED
    set best ""
    foreach name $::delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $name]
        set miss [expr {abs([{*}$measure] - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $name
            set best_miss $miss
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts "eco: [$inst getName] is $best"
}

# Wires as sign-off extracts them
# The routed layout's parasitics come from the extractor that sign-off uses, made from the filled DEF before
# this stage. The router's own extraction read the spine tree's clock wires 0.13 ns faster than flat timing
# did, so the spine was aimed 0.09 ns late against the sectors and pclk 0.18 ns early against the spine.
set stage_spefs [dict create slow $build_dir/fill_ss.spef fast $build_dir/fill_ff.spef]
proc read_stage_spefs {} {
    foreach scene [get_scenes] {
        set corner [expr {[string match *fast [get_full_name $scene]] ? "fast" : "slow"}]
        read_spef -corner [get_full_name $scene] [dict get $::stage_spefs $corner]
    }
}
read_stage_spefs
proc tune_spine_branch {spine_target} {
    set spine_cells [lmap name {htree_spine_leg htree_spine} {[ord::get_db_block] findInst $name}]
    set best ""
    foreach inst $spine_cells {
        $inst setPlacementStatus PLACED
    }
    foreach leg $::delay_cells {
        foreach branch $::delay_cells {
            foreach inst $spine_cells name [list $leg $branch] {
                $inst swapMaster [[ord::get_db] findMaster $name]
            }
            set miss [expr {abs([mean_latency trig_clk] - $spine_target)}]
            if {$best eq "" || $miss < $best_miss} {
                set best [list $leg $branch]
                set best_miss $miss
            }
        }
    }
    foreach inst $spine_cells name $best {
        $inst swapMaster [[ord::get_db] findMaster $name]
        puts "eco: [$inst getName] is $name"
    }
}
# The H-tree's bars and legs keep the cells of the clock stage: on these wires the sectors' views read
# their insertion about 0.1 ns below what flat timing finds, and sizing the bars again here put the sectors
# 0.07 ns after the spine in flat timing, with 0.75 ns of skew in shift against 0.68 ns.
set spine_target [expr {[sector_latency] - $spine_lead}]
tune_spine_branch $spine_target
puts [format "eco: spine registers %.3f ns against %.3f ns" [mean_latency trig_clk] $spine_target]
# Where the spine's branch at its fastest still lands late, the sector legs keep their cells all the same.
# The camera ports are timed from the spine's reference register, so sectors that arrive later against the
# spine push the camera outputs over their 6.5 ns and cut the camera inputs' hold. Sizing the legs again to
# meet a spine 0.16 ns late (clkbuf_8 at the bars) put the camera outputs at 6.533 ns and the flat hold
# under the crosstalk estimate at -0.002 ns; the sector views also read the sectors 0.1 ns early, as above.
# The spine's lead costs skew and the hold of sector 3's ring return, which has delay cells of its own.

# Early branches of the spine tree
# The placement estimates read the tree's long runs out to the tag queues slower than the extracted wires,
# and the short ones in the centre faster, so the routed spine registers spread over 0.36 ns, against
# 0.14 ns at the clock stage and the plan's 0.2 ns for a tree. The early ones sit beside the tag queues.
# From the tap down, every buffer of the spine tree whose registers and SRAM clock pins arrive on average
# more than tree_window before the spine's aim is sized again, delay cells included, towards the aim, as
# long as the slew at its loads stays under branch_slew (leaf_slew at the registers of a leaf). Late
# branches are left alone: sizing every buffer towards the aim changed the loads of the buffers above and
# moved their other branches, which widened the spread to 0.46 ns.
# Where the spine lands late of its aim even with its branch at full speed, the early branches are sized
# towards the spine's own mean instead. Against the aim none was early on the top of release 1.6: its spine
# registers spread from 4.388 to 4.820 ns about a mean of 4.621 ns against an aim of 4.448 ns, no buffer
# was sized, and the skew read 0.849 ns in the test modes at ss against 0.8 (run record 041).
proc tree_branches {net parent} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $::tree_masters} {
            if {$parent ne ""} {
                dict set ::tree_children $parent $inst 1
            }
            set below [tree_branches [[$inst findITerm X] getNet] $inst]
            dict set ::branch_sinks $inst $below
            lappend sinks {*}$below
        } elseif {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            # A clock gate counts by the registers behind it, which its own pin leads by the gate and its
            # tree. That tree was balanced when it was built, and is not sized here.
            lappend sinks {*}[gated_sinks [[$inst findITerm GCLK] getNet]]
        } else {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $sinks
}

# The tree behind a gate may take plain buffers too.
proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clk)?buf_\d+$|__clkdlybuf4s\d+_\d+$} [[$inst getMaster] getName]]} {
            lappend sinks {*}[gated_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $sinks
}
proc branch_mean {inst} {
    set sinks [dict get $::branch_sinks $inst]
    set step [expr {max(1, [llength $sinks] / 40)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set sum [expr {$sum + [late_arrival [lindex $sinks $index]]}]
        incr count
    }
    if {$count == 0} {
        error "eco: the tree buffer [$inst getName] drives no register"
    }
    return [expr {$sum / $count}]
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_rise])}]
        }
    }
    return $worst
}

set tree_masters [lsort -unique [concat $cts_buffers $delay_cells]]
set branch_sinks [dict create]
set tree_children [dict create]
set spine_tap_net [$block findNet htree_spine_tap_clk]
tree_branches $spine_tap_net ""
set tree_cells {}
set level [lmap iterm [$spine_tap_net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $branch_sinks [$iterm getInst]]} continue
    $iterm getInst
}]
while {[llength $level]} {
    set next {}
    foreach inst $level {
        lappend tree_cells $inst
        if {[dict exists $tree_children $inst]} {
            lappend next {*}[dict keys [dict get $tree_children $inst]]
        }
    }
    set level $next
}
set original [dict create]
foreach inst $tree_cells {
    dict set original $inst [[$inst getMaster] getName]
}
set branch_aim [expr {max($spine_target, [mean_latency trig_clk])}]
foreach inst $tree_cells {
    if {[branch_mean $inst] > $branch_aim - $tree_window} continue
    set slew_limit [expr {[dict exists $tree_children $inst] ? $branch_slew : $leaf_slew}]
    set best [[$inst getMaster] getName]
    set best_miss [expr {abs([branch_mean $inst] - $branch_aim)}]
    foreach name $delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $name]
        if {[worst_load_slew $inst] > $slew_limit} continue
        set miss [expr {abs([branch_mean $inst] - $branch_aim)}]
        if {$miss < $best_miss - 0.005} {
            set best $name
            set best_miss $miss
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
}
set resized 0
foreach inst $tree_cells {
    if {[[$inst getMaster] getName] ne [dict get $original $inst]} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
set spine_times {}
foreach pin [all_registers -clock [get_clocks trig_clk] -clock_pins -edge_triggered] {
    if {![get_property [$pin instance] is_macro]} {
        lappend spine_times [get_property $pin arrival_max_rise]
    }
}
puts [format "eco: %d of %d spine tree buffers sized towards %.3f ns; spine registers %.3f to %.3f ns, mean %.3f ns" \
    $resized [llength $tree_cells] $branch_aim [tcl::mathfunc::min {*}$spine_times] [tcl::mathfunc::max {*}$spine_times] [mean_latency trig_clk]]

set apb_mux [[lindex [[[$block findBTerm pclk] getNet] getITerms] 0] getInst]
set net [[$apb_mux findITerm X] getNet]
set pads {}
while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match pclk_pad* [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} break
    lappend pads $next
    set net [[$next findITerm X] getNet]
}
set pclk_target [expr {[mean_latency trig_clk] - $spine_lead}]
foreach pad [lreverse $pads] {
    tune_on_wires $pad {mean_latency pclk} $pclk_target
}
puts [format "eco: pclk registers %.3f ns against %.3f ns" [mean_latency pclk] $pclk_target]

# Test modes on the same wires
read_test_modes {slow fast}
# The sectors' views time their reset trees without coupling, which added about 1 ns inside the sectors on the
# flat path from trig_rst_n under the crosstalk estimate (run record 041). The repair here bounds the resets
# at 9.0 ns in the test modes, not 10.0, so that the top's own tree keeps that much in hand.
foreach mode {shift capture} {
    set_mode $mode
    set_max_delay 9.0 -ignore_clock_latency -from [get_ports {trig_rst_n presetn}]
}
set_mode func
read_stage_spefs
report_scenes eco_start

# Repair on the extracted wires
remove_fillers
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
layout_crosstalk_aim $crosstalk_coupling
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $aim_hold_margin {*}$hold_options
layout_aim_off

# Legalize new and resized cells only
# Every cell that the repair left alone is locked for the legalizer, so that the routed wires around it
# stay valid, and gets its old status back afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of changed nets
# A net whose pins were added, resized or moved loses its detailed wire and is routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength [dict keys $changed]] nets routed again"
global_route -end_incremental

# Route, antennas and fill
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

time_extracted eco
report_stage eco
report_scenes eco
report_path_summary $build_dir/reports/eco_paths.rpt 40

save_stage eco
