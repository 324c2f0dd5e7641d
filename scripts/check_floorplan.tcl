# Holds a placed level and its flow settings to the floorplan and scan targets. Run by the router's Tcl
# from the project root: BUILD_DIR names the level's build folder, PLACED_DEF another DEF than its place.def.
set level [file tail $env(BUILD_DIR)]
source flow/$level/setup.tcl
set placed [expr {[info exists env(PLACED_DEF)] ? $env(PLACED_DEF) : "$build_dir/place.def"}]

read_lef $tech_lef
read_lef $cell_lef
read_def $placed
set block [ord::get_db_block]

set failures 0
proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Edge of the die that a port's pins touch, and where along that edge its middle lies
proc pin_side {bterm} {
    set die [$::block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return [list west [microns [$box yCenter]]] }
    if {[$box xMax] == [$die xMax]} { return [list east [microns [$box yCenter]]] }
    if {[$box yMin] == [$die yMin]} { return [list south [microns [$box xCenter]]] }
    if {[$box yMax] == [$die yMax]} { return [list north [microns [$box xCenter]]] }
    return [list inside 0]
}

proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

# Scan flip-flops and scan ports reached from a net through buffers and inverters, each with the number of
# inversions on the way, since timing repair may rebuild a Q to SCD net with a pair of inverters
proc scan_loads {net {inversions 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend found {*}[scan_loads $out $inversions] }
        } elseif {[regexp {__(inv|clkinv)_} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[scan_loads $out [expr {$inversions + 1}]] }
        }
    }
    return $found
}

proc check_ctu_sector {} {
    set die [$::block getDieArea]
    set core [$::block getCoreArea]
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

    # Outline
    set ratio [expr {$die_height / $die_width}]
    verdict [expr {abs($ratio - 2.0) <= 0.01}] aspect [format "die %.2f x %.2f um, height %.3f times the width (2 +- 0.01)" \
        $die_width $die_height $ratio]
    lassign $::die_size frozen_width frozen_height
    verdict [expr {abs($die_width - $frozen_width) < 0.005 && abs($die_height - $frozen_height) < 0.005}] outline \
        [format "die %.2f x %.2f um against the outline of RTL freeze, %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]

    # Utilization of the synthesized netlist in this core
    set cell_area 0.0
    set netlist [open $::build_dir/synth.v]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(sky130_\w+)\s+\S+\s*\(} $line -> cell]} {
            set cell_area [expr {$cell_area + [master_area [[ord::get_db] findMaster $cell]]}]
        }
    }
    close $netlist
    set utilization [expr {100.0 * $cell_area / $core_area}]
    verdict [expr {abs($utilization - 52.0) <= 1.0}] utilization [format "synthesized cells %.0f um2 in a core of %.0f um2: %.1f%% (52 +- 1)" \
        $cell_area $core_area $utilization]

    # Keep-out: every cell inside the core
    set outside {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
    }
    verdict [expr {![llength $outside]}] keepout "[llength $outside] cells outside the core [lrange $outside 0 2]"

    # Pins by interface and edge (R0 frame)
    set slot [expr {[microns [$core dy]] / 8.0}]
    set core_low [microns [$core yMin]]
    set middle [expr {$die_height / 2.0}]
    set spine_reach 50.0
    set misplaced {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        lassign [pin_side $bterm] side along
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {[pin_layer $bterm] ne "met4"} { lappend misplaced "$name on [pin_layer $bterm]" }
            continue
        }
        if {[regexp {^(trg|tag)_(valid|ready|data)\[(\d+)\]$} $name -> link_kind field bit]} {
            set link [expr {$field eq "data" ? $bit / 32 : $bit}]
            set low [expr {$core_low + $link * $slot}]
            if {$side ne "west" || $along < $low || $along > $low + $slot} {
                lappend misplaced "$name $side [format %.1f $along]"
            }
        } elseif {[regexp {^(mrg_|tq_|clk$|rst_n$|scan_mode$|scan_en$)} $name]} {
            if {$side ne "east" || abs($along - $middle) > $die_height / 6.0} {
                lappend misplaced "$name $side [format %.1f $along]"
            }
            if {$name eq "clk" && abs($along - $middle) > 1.0} {
                lappend misplaced "clk [format %.1f $along] off the middle"
            }
        } elseif {[regexp {^(ring_in_|scan_in\[)} $name]} {
            if {$side ne "south" || $along < $die_width - $spine_reach} {
                lappend misplaced "$name $side [format %.1f $along]"
            }
        } elseif {[regexp {^(ring_out_|scan_out\[)} $name]} {
            if {$side ne "north" || $along < $die_width - $spine_reach} {
                lappend misplaced "$name $side [format %.1f $along]"
            }
        } else {
            lappend misplaced "$name has no planned edge"
        }
    }
    verdict [expr {![llength $misplaced]}] pins "[llength $misplaced] pins off their edge or place [lrange $misplaced 0 4]"

    # Routing layers
    verdict [expr {$::signal_layers eq "met1-met4" && [lindex [split $::clock_layers -] end] eq "met4"}] layers_setting \
        "signal $::signal_layers, clock $::clock_layers (met1-met4)"
    set high {}
    foreach bterm [$::block getBTerms] {
        if {[pin_layer $bterm] in {met5}} { lappend high [$bterm getName] }
    }
    foreach net [$::block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] eq "met5"} { lappend high [$net getName]; break }
            }
        }
    }
    verdict [expr {![llength $high]}] layers "[llength [lsort -unique $high]] pins or grid wires on met5"

    # Scan chains
    set flops {}
    set plain {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        } elseif {[$master isSequential] && ![string match *clkp* [$master getName]]} {
            lappend plain [$inst getName]
        }
    }
    verdict [expr {![llength $plain]}] scan_flops "[llength $flops] scan flip-flops, [llength $plain] plain flip-flops [lrange $plain 0 2]"
    set on_chain 0
    set lengths {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [$::block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set inverted 0
        set last ""
        set end ""
        while {$net ne "NULL" && $length <= [llength $flops]} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            lassign [lindex $loads 0] kind object inversions
            set inverted [expr {$inverted + $inversions % 2}]
            if {$kind eq "port"} {
                set end $object
                break
            }
            set last $object
            incr length
            set net [[$object findITerm Q] getNet]
        }
        lappend lengths $length
        incr on_chain $length
        set ends_well [expr {$end eq "scan_out\[$chain\]" && $last ne "" && ![string match *sync_first* [$last getName]]}]
        verdict $ends_well chain$chain "$length flip-flops from scan_in\[$chain\] to $end, $inverted hops inverted, last [expr {$last eq "" ? "none" : [$last getName]}]"
    }
    verdict [expr {$on_chain == [llength $flops]}] chains "$on_chain of [llength $flops] scan flip-flops on the four chains"
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 2}] chain_balance "lengths $lengths"
    verdict [expr {$::scan_chains == 4}] chains_setting "flow chains $::scan_chains (4)"
}

check_$level
if {$failures} {
    puts "check_floorplan: $failures targets missed in $placed"
    exit 1
}
puts "check_floorplan: every target met in $placed"
