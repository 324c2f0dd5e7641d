# Scan chains of the top: each chain comes in from the last sector and runs through the top's trig_clk
# registers and then its pclk registers, to its scan_out port

# Scan flip-flops clocked by one clock, as database instances.
proc scan_flops_on {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        lappend flops $inst
    }
    return $flops
}

# Cuts the flip-flops into count columns of equal size and runs through each column in bands of band
# microns, south to north, turning at the end of each band.
proc scan_columns {flops count band} {
    set placed {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend placed [list $inst [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    }
    set placed [lsort -real -index 1 $placed]
    set total [llength $placed]
    set columns {}
    for {set column 0} {$column < $count} {incr column} {
        set first [expr {$column * $total / $count}]
        set last [expr {($column + 1) * $total / $count - 1}]
        set bands [dict create]
        foreach flop [lrange $placed $first $last] {
            dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
        }
        set order {}
        set turn 0
        foreach key [lsort -integer [dict keys $bands]] {
            set direction [expr {$turn ? "-decreasing" : "-increasing"}]
            foreach flop [lsort -real $direction -index 1 [dict get $bands $key]] {
                lappend order [lindex $flop 0]
            }
            set turn [expr {!$turn}]
        }
        lappend columns $order
    }
    return $columns
}

# Chain k is column k of the trig_clk flip-flops, then column k of the pclk flip-flops. A chain that would
# end on the first stage of a synchronizer takes that flip-flop one place earlier.
proc order_top_scan_chains {count band main_clock apb_clock} {
    set main [scan_columns [scan_flops_on $main_clock] $count $band]
    set apb [scan_columns [scan_flops_on $apb_clock] $count $band]
    set chains {}
    foreach main_part $main apb_part $apb {
        set order [concat $main_part $apb_part]
        if {[string match *sync_first* [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
        }
        lappend chains $order
    }
    return $chains
}

# The sector pin that ends chain k: a scan_out bit of a sector that feeds no other sector.
proc sector_chain_tail {master chain} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set iterm [$inst findITerm "scan_out\[$chain\]"]
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [$net getBTermCount] == 0)} {
            return $iterm
        }
    }
    error "no sector ends scan chain $chain"
}

proc stitch_top_scan_chains {chains master out_bus} {
    set block [ord::get_db_block]
    set chain 0
    foreach order $chains {
        set tail [sector_chain_tail $master $chain]
        set source [$tail getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block [$block makeNewNetName]]
            $tail connect $source
        }
        foreach inst $order {
            [$inst findITerm SCD] connect $source
            set source [output_net $inst Q]
        }
        move_port "$out_bus\[$chain\]" $source
        puts "scan: chain $chain has [llength $order] flip-flops after [[$tail getInst] getName], from [[lindex $order 0] getName] to [[lindex $order end] getName]"
        incr chain
    }
}
