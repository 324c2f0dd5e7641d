# Switched capacitance and driver slew of the H-tree's nets and the spine tree's trunk, flat at one corner
source scripts/flat_design.tcl

set corner $env(CORNER)

# H-tree: the root mux's net into the trunk buffer and every net that an htree_* buffer drives. Spine trunk:
# the spine tap's net, which the spine's own tree starts from, and that tree's first two levels.
proc tree_nets {} {
    set nets [list [get_nets -of_objects [get_pins htree_trunk/A]]]
    foreach pin [get_pins htree_*/X] {
        lappend nets [get_nets -of_objects $pin]
    }
    foreach name {clknet_1_*_0_htree_spine_tap_clk clknet_2_*_0_htree_spine_tap_clk} {
        set found [get_nets -quiet $name]
        if {[llength $found] == 0} { error "no spine tree net $name" }
        lappend nets {*}$found
    }
    return $nets
}

proc net_driver {net} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { error "[get_full_name $net] has [llength $drivers] drivers" }
    return [lindex $drivers 0]
}

proc total_capacitance {net} {
    with_output_to_variable text { report_net -digits 5 [get_full_name $net] }
    set figures {}
    foreach kind {Total Wire} {
        if {![regexp "$kind capacitance:\\s+(\[0-9.\]+)(-(\[0-9.\]+))?" $text -> low - high]} {
            error "report_net gave no [string tolower $kind] capacitance for [get_full_name $net]: $text"
        }
        lappend figures [expr {$high eq "" ? $low : $high}]
    }
    return $figures
}

run_check "clock nets ctu_top $corner" {
    load_level ctu_top $corner
    read_mode ctu_top func
    set clock [get_clocks trig_clk]
    set table [open $env(TABLE) w]
    puts $table "# corner $corner, trig_clk period [get_property $clock period] ns, capacitance in pF, slew in ns"
    puts $table "net driver cell total_pf wire_pf slew_rise_ns slew_fall_ns"
    foreach net [tree_nets] {
        set driver [net_driver $net]
        lassign [total_capacitance $net] total wire
        set rise [get_property $driver slew_max_rise]
        set fall [get_property $driver slew_max_fall]
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        puts $table [format "%s %s %s %s %s %s %s" [get_full_name $net] [get_full_name $driver] $cell $total $wire $rise $fall]
    }
    close $table
}
