# Scan insertion on the database: the router's tools have no scan commands

proc scan_twin {master} {
    if {![regsub {__df} [$master getName] {__sdf} name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin"
    }
    return $twin
}

# Replaces every flip-flop by its scan twin of the same drive, with SCE on the scan enable. The instance is
# made anew under its old name, since odb swaps only between masters with the same pins. SCD stays open until
# the chains are stitched.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flip-flops swapped for scan flip-flops"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        lappend flops $inst
    }
    return $flops
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove a net which nothing reads any more, such as the tie cell and port buffers
# that stand for scan_out in the RTL, and so on back through their inputs.
proc remove_dead_cone {net} {
    if {[$net getBTermCount] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal] && [$iterm getNet] ne $net} return
            if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dead_cone $input
        }
    }
    odb::dbNet_destroy $net
}

# Takes a port off its present net and puts it on another.
proc move_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        remove_dead_cone $old
    }
    $bterm connect $net
}

# Orders the scan flip-flops of a placed design into chains. The core is cut into as many columns as chains,
# each with the same number of flip-flops; a chain runs south to north through its column in bands, turning
# at the end of each band. Falling-edge flip-flops close a chain, and no chain ends on the first stage of a
# synchronizer (sync_first).
proc order_scan_chains {count band} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [scan_flops] {
        set box [$inst getBBox]
        lappend flops [list $inst [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set rows [dict create]
        foreach flop [lrange $flops $first $last] {
            dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
        }
        set rising {}
        set falling {}
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set order [expr {$turn ? "-decreasing" : "-increasing"}]
            foreach flop [lsort -real $order -index 1 [dict get $rows $row]] {
                set inst [lindex $flop 0]
                if {[[$inst getMaster] findMTerm CLK_N] ne "NULL"} {
                    lappend falling $inst
                } else {
                    lappend rising $inst
                }
            }
            set turn [expr {!$turn}]
        }
        set order [concat $rising $falling]
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [string match *sync_first* [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {$end < [llength $order] - 1} {
            set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
        }
        lappend chains $order
    }
    return $chains
}

# Joins each chain from scan_in[k] through its flip-flops (Q to SCD) to scan_out[k].
proc stitch_scan_chains {chains in_bus out_bus} {
    set block [ord::get_db_block]
    set chain 0
    foreach order $chains {
        set port [$block findBTerm "$in_bus\[$chain\]"]
        set source [$port getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block [$port getName]]
            $port connect $source
        }
        foreach inst $order {
            [$inst findITerm SCD] connect $source
            set source [output_net $inst Q]
        }
        move_port "$out_bus\[$chain\]" $source
        puts "scan: chain $chain has [llength $order] flip-flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
        incr chain
    }
}
