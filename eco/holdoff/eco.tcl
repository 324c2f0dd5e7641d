source flow/ctu_top/setup.tcl

# Tool settings of the ECO's own repairs, with a plain default. They are kept apart from the layout stages'
# settings, whose content is an input of every stage of the release.
proc layout_eco_effort {} {}
if {[info exists ::env(ECO_HOOKS)]} {
    source $::env(ECO_HOOKS)
}

read_libraries {slow fast}
read_db $env(START_DB)
set ::clock_tree_built 1
read_func_mode
read_test_modes {slow fast}
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
source $build_dir/patch.tcl
set prefix eco_holdoff_

# The released top under the crosstalk estimate, on the ECO's own extraction
# The repairs change only the new logic, so the routed rounds below cannot mend a released path that already
# misses under the estimate there. On the top of release 1.5 the root merge node's output (released logic)
# read -0.381 ns on this extraction while the top's own check read +0.130 ns flat on sign-off's, and the
# rounds ran on without gaining. The rounds therefore end once the change is no worse than the release.
time_extracted eco_released
layout_crosstalk_aim $crosstalk_coupling
set released_coupled [sta::worst_slack -max]
layout_aim_off
puts [format "eco: released top under the crosstalk estimate, setup %.3f ns" $released_coupled]

# Layout as released
proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

proc cell_places {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[signal_net $net]} {
            dict set nets [$net getName] [connections $net]
        }
    }
    return $nets
}
set start_cells [cell_places]
set start_nets [net_pins]

proc is_start {inst} {
    return [dict exists $::start_cells [$inst getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# The database writes a bracket inside a name escaped, as the synthesized netlist does, and takes an unescaped
# one for a bus bit.
proc plain_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [plain_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driver"
}

remove_fillers
global_route -start_incremental

# Nets of the new logic
# A net that the new logic reads from a register, port or macro is that cell's net in the layout, and for an
# input port the net behind its port buffer. Every net that the new logic drives is made anew, under the
# register's name for a register output and with the prefix otherwise.
proc behind_port_buffer {net} {
    set loads [lmap iterm [$net getITerms] {
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {[llength $loads] == 1 && [string match *__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

set nets [dict create]
foreach {id leaf} $patch_leaves {
    lassign $leaf kind name pin
    switch $kind {
        register - macro { dict set nets $id [pin_net [find_inst $name] $pin] }
        port { dict set nets $id [behind_port_buffer [[$block findBTerm $name] getNet]] }
    }
}
proc new_net {id register} {
    set block [ord::get_db_block]
    set name [plain_name $id]
    if {!$register} {
        set name $::prefix[string trim [regsub -all {[^A-Za-z0-9]+} $id _] _]
    }
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name is already in the layout"
    }
    dict set ::nets $id [odb::dbNet_create $block $name]
}

# New registers and logic
set new_cells {}
set new_flops {}
foreach flop $patch_flops {
    lassign $flop name master pins trees
    set inst [odb::dbInst_create $block [$db findMaster $master] [plain_name $name]]
    foreach {pin id} $pins {
        if {![dict exists $nets $id]} {
            new_net $id [expr {$pin eq "Q"}]
        }
        [$inst findITerm $pin] connect [dict get $nets $id]
    }
    lappend new_cells $inst
    lappend new_flops $inst
}
foreach gate $patch_gates {
    lassign $gate name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix[string trim $name _]]
    foreach {pin id} $pins {
        if {![dict exists $nets $id]} {
            new_net $id 0
        }
        [$inst findITerm $pin] connect [dict get $nets $id]
    }
    lappend new_cells $inst
}
puts "eco: [llength $new_flops] registers and [expr {[llength $new_cells] - [llength $new_flops]}] logic cells added"

# Changed registers take their data from the new logic
set old_nets {}
foreach end $patch_ends {
    lassign $end kind name pin id
    if {$kind ne "register"} {
        error "eco: the changed $kind $name is not handled"
    }
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $id]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
    }
}

# Sweep
# Logic that drives nothing any more goes, back to the registers, macros and ports, with the repair buffers
# and antenna diodes of its nets.
proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach pin {CLK CLK_N GATE GATE_N} {
        if {[$master findMTerm $pin] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc sweep {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getBTermCount] > 0} return
    set driver ""
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match *__diode_* [[$inst getMaster] getName]]} {
            lappend diodes $inst
        } else {
            return
        }
    }
    if {$driver ne "" && [sequential $driver]} return
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {![signal_net [$iterm getNet]]} continue
            if {[$iterm isOutputSignal] && [$iterm getNet] ne $net} return
            if {[$iterm isInputSignal]} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
        incr ::swept
    }
    foreach diode $diodes {
        odb::dbInst_destroy $diode
        incr ::swept_diodes
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep $input
    }
}
set swept 0
set swept_diodes 0
foreach net [lsort -unique $old_nets] {
    sweep $net
}
puts "eco: $swept cells and $swept_diodes antenna diodes swept"

# Placement of the new cells
# Each new cell goes to the mean of the centres of its nets, over the pins of the released cells that drive
# those nets or read the new ones, and over the other new cells, found again until the places settle.
set movable [dict create]
foreach inst $new_cells {
    dict set movable [$inst getName] $inst
}
set cell_nets [dict create]
set net_points [dict create]
set net_cells [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![signal_net $net]} continue
        set key [$net getName]
        dict lappend cell_nets [$inst getName] $key
        dict lappend net_cells $key [$inst getName]
        if {[dict exists $net_points $key]} continue
        set points {}
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {![is_start $owner]} continue
            if {[dict exists $start_nets $key] && ![$other isOutputSignal]} continue
            lappend points [centre $owner]
        }
        dict set net_points $key $points
    }
}
set places [dict create]
set everywhere {}
dict for {key points} $net_points {
    lappend everywhere {*}$points
}
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $everywhere {lindex $point 0}]] / [llength $everywhere]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $everywhere {lindex $point 1}]] / [llength $everywhere]}]]
foreach name [dict keys $movable] {
    dict set places $name $middle
}
for {set round 0} {$round < 60} {incr round} {
    set centres [dict create]
    dict for {key names} $net_cells {
        set points [concat [dict get $net_points $key] [lmap name $names {dict get $places $name}]]
        dict set centres $key [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]]
    }
    dict for {name keys} $cell_nets {
        set points [lmap key $keys {dict get $centres $key}]
        dict set places $name [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]]
    }
}

# Room for the new cells
# The legalizer alone packed the new logic into the full rows of the centre column, where the routes then
# detoured by up to 0.1 pF. The core is cut into bins, and each new cell takes the nearest bin that stays
# under new_density of its row area with the released cells, macros and blockages counted. At 0.7 the
# routed repair rounds on the top of release 1.5 crowded the ring master until the route no longer closed.
set new_density 0.6
set new_padding 2
set bin_size [ord::microns_to_dbu 20.0]
proc add_area {table box} {
    upvar 1 $table bins
    set size $::bin_size
    for {set column [expr {[$box xMin] / $size}]} {$column * $size < [$box xMax]} {incr column} {
        for {set row [expr {[$box yMin] / $size}]} {$row * $size < [$box yMax]} {incr row} {
            set width [expr {min([$box xMax], ($column + 1) * $size) - max([$box xMin], $column * $size)}]
            set height [expr {min([$box yMax], ($row + 1) * $size) - max([$box yMin], $row * $size)}]
            if {$width > 0 && $height > 0} {
                dict incr bins "$column $row" [expr {wide($width) * $height}]
            }
        }
    }
}
set row_area [dict create]
foreach row [$block getRows] {
    add_area row_area [$row getBBox]
}
set used_area [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]] || ![$inst isPlaced]} continue
    add_area used_area [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    add_area used_area [$blockage getBBox]
}
set room [dict create]
dict for {key area} $row_area {
    set used [expr {[dict exists $used_area $key] ? [dict get $used_area $key] : 0}]
    dict set room $key [expr {$new_density * $area - $used}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {name inst} $movable {
    lassign [dict get $places $name] x y
    set master [$inst getMaster]
    set area [expr {wide([$master getWidth] + 2 * $new_padding * $site_width) * [$master getHeight]}]
    set home_column [expr {int($x) / $bin_size}]
    set home_row [expr {int($y) / $bin_size}]
    set best ""
    for {set ring 0} {$ring < 20 && $best eq ""} {incr ring} {
        for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
            for {set row [expr {$home_row - $ring}]} {$row <= $home_row + $ring} {incr row} {
                if {max(abs($column - $home_column), abs($row - $home_row)) != $ring} continue
                set key "$column $row"
                if {![dict exists $room $key] || [dict get $room $key] < $area} continue
                set gap [expr {hypot(($column + 0.5) * $bin_size - $x, ($row + 0.5) * $bin_size - $y)}]
                if {$best eq "" || $gap < $best_gap} {
                    set best $key
                    set best_gap $gap
                }
            }
        }
    }
    if {$best ne ""} {
        lassign $best column row
        dict set room $best [expr {[dict get $room $best] - $area}]
        set x [expr {min(max($x, $column * $bin_size), ($column + 1) * $bin_size - 1)}]
        set y [expr {min(max($y, $row * $bin_size), ($row + 1) * $bin_size - 1)}]
    }
    $inst setOrient R0
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Clock, reset and scan enable of the new registers
# Each takes the reset net and the scan enable of the nearest register of the release on the same reset and
# clock. The new registers that share a nearest clock leaf get a leaf buffer of their own, driven from the
# same net as that leaf's buffer, so that they arrive with the leaf. Hung on the leaves themselves they broke
# the clock slew limit at tt (150 ps): 222 ps with 14 new registers on one leaf, and 193 ps with each on a
# leaf of its own, some of them far from it.
# - The nearest register is a flip-flop: the clock gates of release 1.5 share the root's net with the
#   ungated registers, but their leaves come about 1.2 ns early, ahead of the gate and its own buffer. Taken
#   as siblings, they put the new HOLDOFF_VETOES registers 1.2 ns before the mean (run record 038).
# - The leaf buffer first keeps the load per drive of the leaf's own buffer: a clkbuf of the leaf's size
#   scaled by the count of new registers against the leaf's loads, one size up where their centre lies more
#   than 40 um from the leaf's buffer. A copy of the leaf's cell drove 11 new registers from a clkbuf_4 that
#   served 5, to 150.24 ps at tt and 5.025 ns at ss (run record 038). A leaf whose buffer is no clkbuf (a
#   delay cell of the tree tuning) is copied as it is. Its final size is chosen once the new cells have
#   their places (New leaf buffers against the clock slew limit, below).
# - The leaf buffer stands beside the leaf's buffer, so that it joins the net above the leaf, whose released
#   wires stay (Wires of changed nets below), by a short stub, and it drives its registers over its own wire.
proc by_distance {inst names} {
    set here [centre $inst]
    set found {}
    foreach name $names {
        set other [[ord::get_db_block] findInst [plain_name $name]]
        if {$other ne "NULL"} {
            lappend found [list [distance $here [centre $other]] $other]
        }
    }
    if {![llength $found]} {
        error "eco: no register near [$inst getName]"
    }
    return [lmap pair [lsort -real -index 0 $found] {lindex $pair 1}]
}

set leaf_groups [dict create]
set reset_nets {}
foreach flop $patch_flops inst $new_flops {
    foreach {pin id} [lindex $flop 3] {
        set names [dict get $patch_trees $id]
        if {$pin eq "CLK"} {
            set names [lmap name $names {
                set other [$block findInst [plain_name $name]]
                if {$other ne "NULL" && [[$other getMaster] findMTerm GCLK] ne "NULL"} continue
                set name
            }]
        }
        set sibling [lindex [by_distance $inst $names] 0]
        if {$pin eq "CLK"} {
            dict lappend leaf_groups [[pin_net $sibling CLK] getName] $inst
            [$inst findITerm SCE] connect [pin_net $sibling SCE]
        } else {
            [$inst findITerm $pin] connect [pin_net $sibling $pin]
            lappend reset_nets [pin_net $sibling $pin]
        }
    }
}

# Branches for the new leaf buffers
# On the top of release 1.6 eight of the ten new leaf buffers hung on one net of the spine's tree,
# clknet_6_1__f, whose registers then came 0.21 ns later on the changed top than on the top, and the skew read
# 0.929 ns in the test modes at ss (run record 041). New leaf buffers whose leaves share a net get a branch
# buffer of their own instead, a copy of that net's driver beside it, driven from the net above, so that the
# released net keeps its loads.
set leaf_sources [dict create]
dict for {leaf group} $leaf_groups {
    set source [[[[driver_of [$block findNet $leaf]] getInst] findITerm A] getNet]
    dict lappend leaf_sources [$source getName] $leaf
}
set branch_nets [dict create]
dict for {source leaves} $leaf_sources {
    if {[llength $leaves] < 2} continue
    set driver [[driver_of [$block findNet $source]] getInst]
    if {![regexp {__clkbuf_\d+$} [[$driver getMaster] getName]]} continue
    set index [dict size $branch_nets]
    set branch [odb::dbInst_create $block [$driver getMaster] ${prefix}clock_buffer_branch_$index]
    set net [odb::dbNet_create $block ${prefix}clock_branch_$index]
    $net setSigType CLOCK
    [$branch findITerm A] connect [[$driver findITerm A] getNet]
    [$branch findITerm X] connect $net
    lassign [centre $driver] x y
    set master [$branch getMaster]
    $branch setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $branch setPlacementStatus PLACED
    foreach leaf $leaves {
        dict set branch_nets $leaf $net
    }
    puts "eco: [llength $leaves] new leaf buffers on [$branch getName], beside [$driver getName]"
}

set clock_buffers {}
set buffer_leaves [dict create]
dict for {leaf group} $leaf_groups {
    set leaf_buffer [[driver_of [$block findNet $leaf]] getInst]
    set source [[$leaf_buffer findITerm A] getNet]
    if {[dict exists $branch_nets $leaf]} {
        set source [dict get $branch_nets $leaf]
    }
    set index [llength $clock_buffers]
    set master [$leaf_buffer getMaster]
    if {[regexp {^(sky130_fd_sc_hd__clkbuf_)([0-9]+)$} [$master getName] -> stem size]} {
        set loads [llength [lmap iterm [[$block findNet $leaf] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]]
        set want [expr {double($size) * [llength $group] / max($loads, 1)}]
        set points [lmap inst $group {centre $inst}]
        set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        if {[distance $centre [centre $leaf_buffer]] > 40.0 * [$block getDbUnitsPerMicron]} {
            set want [expr {$want * 2}]
        }
        set best ""
        foreach choice {1 2 4 8 16} {
            if {$best eq "" || abs(log($choice / $want)) < abs(log($best / $want))} {
                set best $choice
            }
        }
        set master [$db findMaster $stem$best]
        puts "eco: leaf [$leaf_buffer getName] is [[$leaf_buffer getMaster] getName] with $loads loads, [llength $group] new registers get $stem$best"
    }
    set buffer [odb::dbInst_create $block $master ${prefix}clock_buffer_$index]
    set net [odb::dbNet_create $block ${prefix}clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach inst $group {
        [$inst findITerm CLK] connect $net
    }
    lassign [centre $leaf_buffer] x y
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    dict set buffer_leaves [$buffer getName] $leaf
    puts "eco: [llength $group] new registers on [$buffer getName], beside $leaf"
}
puts "eco: new registers on [llength $clock_buffers] leaf buffers and [llength [lsort -unique $reset_nets]] reset nets"

# Spine tree against the change's load
# The new logic and its wires beside the spine's tree add capacitance to its released clock nets, so that the
# registers below them come later on the changed top than on the top. Released clock cells can be sized against
# it, each in its own place, so that no released wire has to make way: spine_trim names each cell with its
# released and new master. The nets of a sized cell are routed again, since its pins move, and the cell is
# locked while the new cells are legalized. On the top of release 1.5 four cells were sized, which brought the
# changed top's skew in the test modes at ss from 0.891 to 0.765 ns (run record 040); that list is kept beside
# this script. The top of release 1.6 has none of those cells, and the list is empty.
set spine_trim {}
# The cells of the release that a box overlaps, but for fill
proc released_overlaps {box skip} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq $skip || ![is_start $inst] || [string match *__fill* [[$inst getMaster] getName]]} continue
        set other [$inst getBBox]
        if {[$other xMin] < [lindex $box 2] && [$other xMax] > [lindex $box 0] &&
                [$other yMin] < [lindex $box 3] && [$other yMax] > [lindex $box 1]} {
            lappend found [$inst getName]
        }
    }
    return $found
}
set trimmed_nets [dict create]
set trimmed_cells [dict create]
foreach {name released master} $spine_trim {
    set inst [find_inst $name]
    dict set trimmed_cells [$inst getName] 1
    if {[[$inst getMaster] getName] ne $released} {
        error "eco: $name is [[$inst getMaster] getName], not $released as released"
    }
    $inst swapMaster [$db findMaster $master]
    set box [$inst getBBox]
    set others [released_overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $inst]
    if {[llength $others]} {
        error "eco: $name as $master does not fit its place beside $others"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal_net $net]} {
            dict set trimmed_nets [$net getName] 1
        }
    }
    puts "eco: $name from $released to $master"
}

# Scan chains
# Chain k is traced back from scan_out[k] to its sector, through any buffers. Each new register goes into
# the chain whose top part is shortest after the others have taken theirs, after the nearest trig_clk flop
# of that chain. It takes over the scan input net of the flop that followed, whose SCD moves to the new
# register's output. Only SCD pins change: a buffer on the way may also serve the flop's functional loads.
set main_flops [dict create]
foreach name [dict get $patch_trees [dict get [lindex [lindex $patch_flops 0] 3] CLK]] {
    dict set main_flops [plain_name $name] 1
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set order {}
    while {1} {
        set inst [[driver_of $net] getInst]
        if {[[$inst getMaster] isBlock]} break
        set scan [$inst findITerm SCD]
        if {$scan ne "NULL"} {
            set order [linsert $order 0 $inst]
            set net [$scan getNet]
        } else {
            set input [lindex [lmap iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || ![signal_net [$iterm getNet]]} continue
                set iterm
            }] 0]
            set net [$input getNet]
        }
    }
    lappend chains $order
}
set lengths [lmap order $chains {llength $order}]
set quota [lmap order $chains {expr 0}]
foreach inst $new_flops {
    set shortest 0
    for {set chain 1} {$chain < $scan_chains} {incr chain} {
        if {[lindex $lengths $chain] + [lindex $quota $chain] < [lindex $lengths $shortest] + [lindex $quota $shortest]} {
            set shortest $chain
        }
    }
    lset quota $shortest [expr {[lindex $quota $shortest] + 1}]
}
set pairs {}
foreach inst $new_flops {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set best ""
        foreach other [lindex $chains $chain] {
            if {![dict exists $main_flops [$other getName]]} continue
            set gap [distance [centre $inst] [centre $other]]
            if {$best eq "" || $gap < $best} {
                set best $gap
            }
        }
        lappend pairs [list $best $inst $chain]
    }
}
set chosen [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair gap inst chain
    if {[dict exists $chosen $inst] || [lindex $quota $chain] == 0} continue
    dict set chosen $inst $chain
    lset quota $chain [expr {[lindex $quota $chain] - 1}]
}
foreach inst $new_flops {
    set chain [dict get $chosen $inst]
    set order [lindex $chains $chain]
    set after ""
    foreach other [lrange $order 0 end-1] {
        if {![dict exists $main_flops [$other getName]] && [is_start $other]} continue
        set gap [distance [centre $inst] [centre $other]]
        if {$after eq "" || $gap < $best} {
            set after $other
            set best $gap
        }
    }
    set position [lsearch -exact $order $after]
    set next [[lindex $order [expr {$position + 1}]] findITerm SCD]
    set net [$next getNet]
    $next disconnect
    [$inst findITerm SCD] connect $net
    $next connect [pin_net $inst Q]
    lset chains $chain [linsert $order [expr {$position + 1}] $inst]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set added [llength [lmap inst [lindex $chains $chain] {if {[is_start $inst]} continue; set inst}]]
    puts "scan: chain $chain has [llength [lindex $chains $chain]] flip-flops in the top, $added of them new"
}
global_connect

# Legalize the new cells only
# Every cell of the release is locked for the legalizer, so that only new and resized cells move; the clock
# cells sized against the change's load stay locked too. New cells keep new_padding free sites on each side.
proc legalize_new {} {
    set locked {}
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} {
            if {[[$inst getMaster] getType] eq "CORE" && ![string match {*\[*} $name]} {
                lappend added $name
            }
            continue
        }
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName] &&
                ![dict exists $::trimmed_cells $name]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -instances [get_cells $added] -left $::new_padding -right $::new_padding
    detailed_placement
    set_placement_padding -instances [get_cells $added] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The setup repair on routed wires moved a released buffer by a site to make room on the top of release 1.6
# (run record 041), although it holds the released cells, so every placed cell of the release is also
# locked during those repairs, and while the router runs.
set release_locked {}
proc lock_release {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_start $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::release_locked $inst
        }
    }
}
proc unlock_release {} {
    foreach inst $::release_locked {
        $inst setPlacementStatus PLACED
    }
    set ::release_locked {}
}
legalize_new

# Nets whose pins differ from the release
proc changed_nets {cells nets} {
    set changed [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![signal_net $net]} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [connections $net]} {
            dict set changed $name $net
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq
                [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[signal_net $net]} {
                dict set changed [$net getName] $net
            }
        }
    }
    return $changed
}

# Wires as sign-off extracts them
# Nets that the ECO left as they were keep the parasitics that sign-off's extractor gave the released layout.
# The others are estimated from the placement: their released wires no longer fit their pins.
estimate_parasitics -placement
set changed [changed_nets $start_cells $start_nets]
set gone [lmap name [dict keys $start_nets] {
    if {[$block findNet $name] ne "NULL"} continue
    set name
}]
set channel [open $build_dir/eco_estimated_nets.txt w]
puts $channel [join [concat [dict keys $changed] $gone] \n]
close $channel
foreach corner {ss ff} {
    exec python3 -B eco/holdoff/spef_filter.py $build_dir/eco_estimated_nets.txt $env(START_SPEF_$corner) \
        $build_dir/eco_start_$corner.spef
}
foreach scene [get_scenes] {
    set corner [expr {[string match *fast [get_full_name $scene]] ? "ff" : "ss"}]
    read_spef -corner [get_full_name $scene] $build_dir/eco_start_$corner.spef
}
report_scenes eco_start

# New leaf buffers against the clock slew limit
# Sized by their count of registers alone, new leaf buffers as small as clkbuf_1 drove their registers over
# up to 120 um of wire, and sign-off read up to 205 ps of clock slew at tt on 18 new registers, against the
# limit of 150 ps (run record 041). On those nets the slew at tt was 0.57 to 0.61 times that at ss, 350 ps at
# most. Here, on the placement's estimate, each new leaf buffer takes the size, of those whose slowest clock
# slew at its registers stays under leaf_slew_aim at ss, at which its registers arrive nearest, on average,
# to the registers of the leaf whose buffer it stands beside: sized for slew alone, the new registers of a
# development ECO came 0.019 ns before every other register of the changed top and set its skew in the test
# modes (run record 042). In the routed rounds below, a new leaf buffer whose slew on the extracted wires is
# over routed_leaf_slew_aim (about 135 ps at tt) is taken a size up, and the rounds go on until none is.
set leaf_slew_aim 0.20
set routed_leaf_slew_aim 0.23
set leaf_sizes {1 2 4 8 16}
proc leaf_slew {buffer} {
    set worst 0.0
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
proc slow_leaf_buffers {aim} {
    return [lmap buffer $::clock_buffers {
        if {[leaf_slew $buffer] <= $aim} continue
        set buffer
    }]
}
proc size_leaf_buffers {aim} {
    foreach buffer [slow_leaf_buffers $aim] {
        set slew [leaf_slew $buffer]
        set from [[$buffer getMaster] getName]
        while {[leaf_slew $buffer] > $aim &&
                [regexp {^(sky130_fd_sc_hd__clkbuf_)([0-9]+)$} [[$buffer getMaster] getName] -> stem size] &&
                $size < 16} {
            $buffer swapMaster [$::db findMaster $stem[expr {$size * 2}]]
        }
        puts [format "eco: %s from %s to %s, clock slew %.3f to %.3f ns at ss" [$buffer getName] $from \
            [[$buffer getMaster] getName] $slew [leaf_slew $buffer]]
    }
}

proc mean_arrival {net} {
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / max($count, 1)}]
}
proc balance_leaf_buffers {aim} {
    foreach buffer $::clock_buffers {
        if {![regexp {^(sky130_fd_sc_hd__clkbuf_)([0-9]+)$} [[$buffer getMaster] getName] -> stem size]} continue
        set leaf [[ord::get_db_block] findNet [dict get $::buffer_leaves [$buffer getName]]]
        set want [mean_arrival $leaf]
        set best ""
        foreach choice $::leaf_sizes {
            $buffer swapMaster [$::db findMaster $stem$choice]
            if {[leaf_slew $buffer] > $aim} continue
            set miss [expr {abs([mean_arrival [[$buffer findITerm X] getNet]] - $want)}]
            if {$best eq "" || $miss < $best_miss} {
                set best $choice
                set best_miss $miss
            }
        }
        if {$best eq ""} {
            set best [lindex $::leaf_sizes end]
        }
        $buffer swapMaster [$::db findMaster $stem$best]
        puts [format "eco: %s is %s%d, clock slew %.3f ns at ss, its registers at %.3f ns against %.3f ns at the leaf" \
            [$buffer getName] $stem $best [leaf_slew $buffer] [mean_arrival [[$buffer findITerm X] getNet]] $want]
    }
}
balance_leaf_buffers $leaf_slew_aim

# Repair
# The repairs work on the change alone. Cells of the release keep their size, so that none of them has to
# move in the legalization after it, and nets that the ECO left as they were get no buffer.
proc hold_release {} {
    set changed [changed_nets $::start_cells $::start_nets]
    set ::held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_start $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::held $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[signal_net $net] && ![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::held $net
        }
    }
}

proc free_release {} {
    foreach object $::held {
        $object setDoNotTouch 0
    }
}
hold_release
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
layout_crosstalk_aim $crosstalk_coupling
# The new logic's wires are estimated from its placement here and came out up to 0.2 ns slower once routed,
# so its setup repair keeps more in hand than the flow's. Every path of the release has more slack than that.
# On the top of release 1.5, whose ring master sits among its clock gates and their buffers, the copied
# register read came out 2.5 ns short under the crosstalk estimate in the first routed round. The repair
# therefore runs at high effort from here on, not only on the routed wires.
set eco_setup_margin 0.4
layout_eco_effort
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $aim_hold_margin {*}$hold_options
layout_aim_off
free_release
legalize_new

# Wires of changed nets
# A clock net of the release keeps its wires, and the router only joins the new leaf buffers to it. Routed
# again whole, the spine's net above leaf 219 went from 343 to 490 um, and the released registers on its
# leaves came 0.26 ns later on the ECO's extraction (u_event_builder.accepted_number[4] from 4.542 to 4.800 ns
# at ss), which took the changed top's skew to 0.833 ns in the own clock report (run record 039). Kept, it
# grew by 15 um of stubs.
# The nets of the clock cells sized above are routed again, since those cells' pins move.
proc released_clock {net} {
    return [expr {[$net getSigType] eq "CLOCK" && [dict exists $::start_nets [$net getName]] &&
        ![dict exists $::trimmed_nets [$net getName]]}]
}
set changed [changed_nets $start_cells $start_nets]
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![released_clock $net]} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets routed again"
lock_release
global_route -end_incremental

# Route and antennas
# A route that ends with violations is taken up again from its wires, up to six times: after a routed round
# on the top of release 1.5 it took five to clear 2,228 violations. A rerouted long net can break an
# antenna rule again, so repair and route are repeated while any is left.
set drc_report $build_dir/reports/eco_drc.rpt
proc route {} {
    lock_release
    for {set call 1} {$call <= 6} {incr call} {
        file delete -force $::drc_report
        detailed_route -output_drc $::drc_report -bottom_routing_layer met1 -top_routing_layer met5
        set violations 0
        if {[file exists $::drc_report]} {
            set channel [open $::drc_report]
            set violations [regexp -all -line {^violation type} [read $channel]]
            close $channel
        }
        puts "eco: detailed route $call, $violations violations"
        if {$violations == 0} {
            unlock_release
            return
        }
    }
    error "eco: the route does not close"
}
route

# Repair on the routed wires
# Routed through the crowded centre column, new nets came out longer than their estimates, up to 1.35 ns of
# slew at ss against the limit of 0.75 ns. The repair runs again on the extracted wires, on the nets of the
# change as before, and what it changes is routed again. On extracted wires the design-rule repair keeps 20%
# in hand, not the 30% that covers estimates. At 10% sign-off still read ten pins up to 0.80 ns.
# Each route moves other wires of the change, so rounds go on until the extracted wires break no slew or
# load limit, setup and hold are met, and setup is met under the crosstalk estimate too.
# The rounds first stopped on plain setup alone (+0.83 ns), and the crosstalk check then found the copied
# accept decision and event-number increment 0.171 ns short in flat timing (run record 034): routed, their
# wires had come out 0.8 ns slower under coupling than their placement estimate. At the repair's normal effort
# the setup repair on routed wires only sized cells and took every buffer back as not worth its area, so
# these rounds repair at high effort.
# A released path whose cells the rounds cannot change may still move under the estimate, from the coupling
# of the change's new wires beside it: on the top of the second release run of release 1.5 a released path
# of a level-1 node of the top merge went from -0.534 to -0.555 ns and twelve rounds gained nothing (run
# record 039). The rounds therefore judge the estimate on the worst path that passes a cell of the change,
# new or changed; the released paths are judged by the flat crosstalk check of the changed top. The clock
# cells sized in 'Spine tree against the change's load' lie on the clock paths of whole halves of the spine's
# tree, released paths among them, and are left out: counted, they made the rounds judge a released path of a
# level-1 node of the top merge, whose launch and capture both pass clkbuf_1_1_0 (run record 040).
proc change_cells {} {
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::trimmed_cells $name]} continue
        if {![dict exists $::start_cells $name] || [dict get $::start_cells $name] ne
                [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            dict set changed $name 1
        }
    }
    return $changed
}
proc change_slack {changed} {
    set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[dict exists $changed [plain_name [get_full_name [$pin instance]]]]} {
                set ::change_path "[get_full_name [$end pin]] by [get_full_name [$pin instance]]"
                return [get_property $end slack]
            }
        }
    }
    error "eco: no path among the worst [llength $ends] passes a cell of the change"
}
set routed_margin 20
for {set round 1} {$round <= 12} {incr round} {
    time_extracted eco_routed
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set slow_leaves [llength [slow_leaf_buffers $routed_leaf_slew_aim]]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    layout_crosstalk_aim $crosstalk_coupling
    set coupled [sta::worst_slack -max]
    set change_coupled [change_slack [change_cells]]
    report_checks -path_delay max -group_path_count 1 -digits 3 -fields {cap slew fanout} \
        > $build_dir/reports/eco_routed_coupled.rpt
    layout_aim_off
    puts [format "eco: routed wires, round %d: %d slew and load misses, %d slow new leaf buffers, setup %.3f ns, hold %.3f ns, setup %.3f ns with coupling, %.3f ns through the change (%s)" \
        $round $misses $slow_leaves $setup $hold $coupled $change_coupled $::change_path]
    if {$misses == 0 && $slow_leaves == 0 && $setup >= 0 && $hold >= 0 && $change_coupled >= min(0.0, $released_coupled)} break
    if {$round == 12} {
        error "eco: the repair on routed wires does not settle"
    }
    set round_cells [cell_places]
    set round_nets [net_pins]
    global_route -start_incremental
    hold_release
    lock_release
    repair_design -max_wire_length $max_wire_length -slew_margin $routed_margin -cap_margin $routed_margin
    layout_crosstalk_aim $crosstalk_coupling
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $aim_hold_margin {*}$hold_options
    layout_aim_off
    free_release
    unlock_release
    size_leaf_buffers $routed_leaf_slew_aim
    legalize_new
    set touched [changed_nets $round_cells $round_nets]
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![released_clock $net]} {
            odb::dbWire_destroy $wire
        }
    }
    lock_release
    global_route -end_incremental
    puts "eco: repair round $round on routed wires, [dict size $touched] nets routed again"
    route
}
set changed [changed_nets $start_cells $start_nets]

for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
    puts "eco: antenna round $round, $violations nets"
    if {$violations == 0} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    legalize_new
    route
}

# Fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

# Record of the change against the release
set channel [open $build_dir/reports/eco_changes.rpt w]
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *__fill_* [[$inst getMaster] getName]]} continue
    if {[is_start $inst]} {
        lassign [dict get $start_cells $name] master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            puts $channel "resized $name $master [[$inst getMaster] getName]"
        }
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            puts $channel "moved $name"
        }
    } else {
        incr added
        if {[sequential $inst]} {
            puts $channel "added_register $name"
        } elseif {[string match ${prefix}clock_buffer_* $name]} {
            puts $channel "added_clock_buffer $name"
        }
    }
}
dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL" && ![string match *__fill_* [lindex $cell 0]]} {
        puts $channel "removed $name"
    }
}
close $channel
puts "eco: $added cells added, [dict size $changed] nets routed again"

time_extracted eco
report_stage eco
report_scenes eco
report_path_summary $build_dir/reports/eco_paths.rpt 40

save_stage eco
