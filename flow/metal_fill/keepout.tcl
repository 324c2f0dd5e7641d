# Metal fill: keep-outs around the clock and link wires, and the figures of the fill

# Cells that pass a clock on, and the inputs that carry it
set fill_clock_cells {
    {__(clk)?buf_|__bufbuf_|__clkdlybuf4s|__dlygate4sd|__dlymetal6s|__(clk)?inv(lp)?_} {A}
    {__mux2i?_} {A0 A1}
    {__s?dlclkp_} {CLK}
}
set fill_buffer_pattern {__(clk)?buf_|__bufbuf_|__dlygate4sd|__dlymetal6s}

proc passes_clock {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    foreach {pattern pins} $::fill_clock_cells {
        if {[regexp $pattern $master]} {
            return [expr {[[$iterm getMTerm] getName] in $pins}]
        }
    }
    return 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Nets from each clock port through buffers, inverters, clock muxes and clock gates, down to the clock pins
proc clock_nets {ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "metal fill: no clock port $name"
        }
        lappend queue [$bterm getNet]
    }
    set found [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [passes_clock $iterm]} {
                lappend queue [output_net [$iterm getInst]]
            }
        }
    }
    return [dict keys $found]
}

# The given nets and those behind plain buffers on either side of them
proc through_buffers {nets} {
    set queue $nets
    set found [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp $::fill_buffer_pattern [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] || [$other isOutputSignal]} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# Wire segments of a net as {layer x0 y0 x1 y1}, in database units
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $boxes
}

# Special wires on a net of their own, which the fill treats as metal and keeps its distance from. Each box
# is grown by margin (um) and also laid on the routing layers above and below it, so that no fill lies over
# or under a kept wire either. The net is removed again after the fill.
proc add_fill_keepout {boxes margin} {
    set tech [ord::get_db_tech]
    set net [odb::dbNet_create [ord::get_db_block] fill_keepout]
    set swire [odb::dbSWire_create $net ROUTED]
    set grow [ord::microns_to_dbu $margin]
    foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        set level [[$tech findLayer $name] getRoutingLevel]
        foreach step {-1 0 1} {
            set layer [$tech findRoutingLayer [expr {$level + $step}]]
            if {$layer eq "NULL"} continue
            odb::dbSBox_create $swire $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
                [expr {$x1 + $grow}] [expr {$y1 + $grow}] NONE
        }
    }
    return $net
}

# The die less a margin (um), as density_fill's -area
proc fill_area {margin} {
    set die [[ord::get_db_block] getDieArea]
    set inset [ord::microns_to_dbu $margin]
    return [lmap value [list [expr {[$die xMin] + $inset}] [expr {[$die yMin] + $inset}] \
        [expr {[$die xMax] - $inset}] [expr {[$die yMax] - $inset}]] {ord::dbu_to_microns $value}]
}

# Count and area of the fill on each layer, as a share of the die
proc report_fill {stage} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_area [expr {double([$die dx]) * [$die dy]}]
    set counts [dict create]
    set areas [dict create]
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        set name [[$fill getTechLayer] getName]
        dict incr counts $name
        dict set areas $name [expr {([dict exists $areas $name] ? [dict get $areas $name] : 0.0) + double([$rect dx]) * [$rect dy]}]
    }
    file mkdir $::build_dir/reports
    set channel [open $::build_dir/reports/$stage.rpt w]
    puts $channel [format "%-6s %8s %10s" layer shapes "fill %"]
    set total 0
    foreach name [lsort [dict keys $counts]] {
        set line [format "%-6s %8d %10.2f" $name [dict get $counts $name] [expr {100.0 * [dict get $areas $name] / $die_area}]]
        puts $channel $line
        puts "$stage: $line"
        incr total [dict get $counts $name]
    }
    puts $channel [format "%-6s %8d" all $total]
    puts "$stage: $total fill shapes"
    close $channel
}
