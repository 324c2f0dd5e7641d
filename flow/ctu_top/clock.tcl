source flow/ctu_top/setup.tcl

read_libraries slow
load_stage place
read_flow_sdc
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# A buffer of the H-tree, driven from the net from and put down near x y; returns the net that it drives.
set tree_cells {}
proc add_tree_buffer {name x y from} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::htree_buffer] $name]
    [$inst findITerm A] connect $from
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::tree_cells $inst
    return $net
}

# Gives the cell the master among delay_cells that brings the measure nearest target.
proc tune_cell {inst measure target} {
    set best ""
    foreach name $::delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set miss [expr {abs([{*}$measure] - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $name
            set best_miss $miss
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    return $best
}

# Taps and root
# A tap is the clk pin of each sector, at the middle of its spine edge, and the fifth feeds the spine's
# own tree. The root is the trig_clk mux, which drives every sink until the tree is built.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sector_macro} continue
    regexp {sector(\d)} [$inst getName] -> index
    set sector_clk($index) [$inst findITerm clk]
    set tap($index) [pin_centre $sector_clk($index)]
}
set root_net [$sector_clk(0) getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_mux [$iterm getInst]
    } else {
        lappend sinks $iterm
    }
}
lassign [pin_centre [$root_mux findITerm X]] root_x root_y
set centre_x [expr {[microns [[$block getDieArea] xMax]] / 2.0}]
set centre_y [expr {([lindex $tap(0) 1] + [lindex $tap(1) 1]) / 2.0}]
set west_leg [expr {[lindex $tap(0) 0] + $sector_gap / 2.0}]
set east_leg [expr {[lindex $tap(3) 0] - $sector_gap / 2.0}]
puts [format "clock: root mux %s at (%.1f, %.1f), centre of the H at (%.1f, %.1f), legs at x %.1f and %.1f" \
    [$root_mux getName] $root_x $root_y $centre_x $centre_y $west_leg $east_leg]
foreach index [lsort [array names tap]] {
    puts [format "clock: tap %s at (%.1f, %.1f)" [[$sector_clk($index) getInst] getName] {*}$tap($index)]
}

foreach iterm $sinks {
    $iterm disconnect
}

# H-tree
# Every tap is five buffers from the root mux: the trunk's foot, a branch buffer at the centre, the
# buffer at the end of its bar, the one that drives its leg and the one beside the tap. The spine's branch
# has the same count, kept short in the centre column.
set trunk [add_tree_buffer htree_trunk $centre_x [expr {$root_y + 8.0}] $root_net]
set west_bar [add_tree_buffer htree_west [expr {$centre_x - 10.0}] $centre_y $trunk]
set east_bar [add_tree_buffer htree_east [expr {$centre_x + 10.0}] $centre_y $trunk]
set spine_branch [add_tree_buffer htree_spine $centre_x [expr {$centre_y - 10.0}] $trunk]
set west_legs [add_tree_buffer htree_west_leg $west_leg $centre_y $west_bar]
set east_legs [add_tree_buffer htree_east_leg $east_leg $centre_y $east_bar]
set spine_leg [add_tree_buffer htree_spine_leg $centre_x [expr {$centre_y - 40.0}] $spine_branch]
set tap_net(0) [add_tree_buffer htree_tap0 $west_leg [lindex $tap(0) 1] $west_legs]
set tap_net(1) [add_tree_buffer htree_tap1 $west_leg [lindex $tap(1) 1] $west_legs]
set tap_net(2) [add_tree_buffer htree_tap2 $east_leg [lindex $tap(2) 1] $east_legs]
set tap_net(3) [add_tree_buffer htree_tap3 $east_leg [lindex $tap(3) 1] $east_legs]
set spine_tap [add_tree_buffer htree_spine_tap $centre_x [expr {$centre_y - 70.0}] $spine_leg]
foreach index [array names sector_clk] {
    $sector_clk($index) connect $tap_net($index)
}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] ne $sector_macro} {
        $iterm connect $spine_tap
    }
}

detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}

# Spine and pclk trees
# The spine's tree grows from its tap, and pclk's from its own mux. Nothing above the taps is rebuilt.
set apb_mux [[lindex [[[$block findBTerm pclk] getNet] getITerms] 0] getInst]
set apb_net [[$apb_mux findITerm X] getNet]

# Clock gates
# Each gate on either tree drives its registers through one level of clkbuf_16, one for each group of up
# to gated_group registers taken in order along their longer spread, placed at the group's centre; a gate
# with one load drives it itself. The gate then stands at the centre of its buffers, so that the tree's wire,
# not the gate, spans the distance to them. Placed beside its enable logic, each of the ring master's mask
# gates drove its two buffers over 211 to 279 um of half-perimeter at 0.30 to 0.44 ns of slew at ss, and
# their registers were the spine's latest, which held the top's skew at 0.789 ns in the test modes (run
# record 041); standing between its buffers, a gate drives 138 to 184 um, and the skew read 0.699 ns (run
# record 042). The spine's and pclk's trees then count the gate and that buffer as time behind the gate's
# clock pin. Gated trees of the tree builder's own (three levels, 1.0 ns) made the spine's tree wait for
# them and come out 1.2 ns deeper, and its OCV broke the skew limit; gated trees built after the spine's
# came out 0.9 ns late.
set gates {}
foreach inst [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && ([$clock_net getName] eq [$spine_tap getName] || [$clock_net getName] eq [$apb_net getName])} {
        lappend gates $inst
    }
}
set gated_buffers 0
foreach inst $gates {
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list {*}[pin_centre $iterm] $iterm]
        }
    }
    if {[llength $loads] < 2} continue
    # Groups follow the longer side of the registers' spread, since the spine is a tall column
    set xs [lmap entry $loads {lindex $entry 0}]
    set ys [lmap entry $loads {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lmap entry [lsort -real -index $axis $loads] {list [lindex $entry $axis] [lindex $entry 2]}]
    set groups [expr {([llength $loads] + $gated_group - 1) / $gated_group}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set centres {}
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lmap entry [lrange $loads $first [expr {$first + $size - 1}]] {lindex $entry 1}]
        set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_buffer_$gated_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gated_buffer] $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $gated_net
        [$buffer findITerm X] connect $net
        set points [lmap iterm $group {pin_centre $iterm}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $buffer setPlacementStatus PLACED
        lappend centres [list $x $y]
        incr gated_buffers
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 0}]] / [llength $centres]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 1}]] / [llength $centres]}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}
puts "clock: [llength $gates] clock gates on the spine and pclk trees, $gated_buffers buffers behind them"
detailed_placement
clock_tree_synthesis -clk_nets [list [$spine_tap getName] [$apb_net getName]] -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[layout_cts_options $cts_max_skew]
detailed_placement

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Spine registers against the sector registers
# The spine's tree and a sector's differ in depth, so a spine tap level with the sector taps leaves the
# two sets of registers up to 0.3 ns apart. The spine branch's middle buffers are sized instead so that
# the spine registers land spine_lead before the sectors' mean (the setting says how much the hops from
# the sectors into the spine need). A sector's own insertion is taken from its slow timing view.
set spine_tap_pin [lindex [clock_tap_pins] end]
set spine_target [expr {[sector_latency] - $spine_lead}]
puts [format "clock: sector registers about %.3f ns from the view, spine registers aimed at %.3f ns" \
    [sector_latency] $spine_target]
foreach name {htree_spine_leg htree_spine} {
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    puts "clock: $name is [tune_cell $inst {mean_latency trig_clk} $spine_target]"
}
puts [format "clock: spine registers %.3f ns against %.3f ns, spine tap %.3f ns" \
    [mean_latency trig_clk] $spine_target [late_arrival $spine_tap_pin]]
if {[mean_latency trig_clk] > $spine_target + $spine_reach} {
    puts "clock: the H-tree has [align_sector_legs [mean_latency trig_clk] {estimate_parasitics -placement}]"
    set spine_target [expr {[sector_latency] - $spine_lead}]
    foreach name {htree_spine_leg htree_spine} {
        puts "clock: $name is [tune_cell [$block findInst $name] {mean_latency trig_clk} $spine_target]"
    }
    puts [format "clock: sector registers about %.3f ns, spine registers %.3f ns" [sector_latency] [mean_latency trig_clk]]
}

# pclk tree
# In shift both trees run on scan_clk, and the chains hop from the spine's registers to pclk's, so pclk's
# tree is aimed spine_lead before the spine's. Delay cells after its mux make up for the H-tree and the spine
# tree, and the last two are sized to land.
set pclk_target [expr {[mean_latency trig_clk] - $spine_lead}]
set pad_net $apb_net
lassign [pin_centre [$apb_mux findITerm X]] pad_x pad_y
set pads {}
while {[mean_latency pclk] < $pclk_target - $spine_lead && [llength $pads] < 10} {
    set index [llength $pads]
    set loads {}
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    insert_buffer -buffer_cell $pad_cell -net [$pad_net getName] \
        -load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
        -location [list $pad_x [expr {$pad_y + 5.0 * ($index + 1)}]] -buffer_name pclk_pad$index -net_name pclk_pad$index
    set pad_net [[lindex $loads 0] getNet]
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pads [$iterm getInst]
        }
    }
    estimate_parasitics -placement
}
foreach inst [lreverse [lrange $pads end-1 end]] {
    puts "clock: [$inst getName] is [tune_cell $inst {mean_latency pclk} $pclk_target]"
}
puts [format "clock: %d delay cells after the pclk mux; mean latency trig_clk %.3f ns, pclk %.3f ns" \
    [llength $pads] [mean_latency trig_clk] [mean_latency pclk]]

detailed_placement
foreach inst [concat $tree_cells $pads] {
    $inst setPlacementStatus FIRM
}
check_placement
estimate_parasitics -placement

# Reports
report_clock_taps clock
report_stage clock
report_clock_tree clock [lmap scene [sta::scenes] {$scene name}]
report_path_summary $build_dir/reports/clock_paths.rpt 40

save_stage clock
