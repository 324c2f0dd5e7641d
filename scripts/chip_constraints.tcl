# The top's own constraints of one mode and corner on the routed top, in the timer that sign-off uses
source flow/ctu_top/setup.tcl
source scripts/flat_design.tcl
source scripts/chip_port_groups.tcl

set mode $env(MODE)
set corner $env(CORNER)

# Port delays as the SDC gives them
# Each set_input_delay and set_output_delay call is noted in the order of the file, with its reference pin.
# This runs in OpenROAD itself: the router's timer reads an output delay's reference pin at the early arrival
# for setup, with pessimism removal, where sign-off's timer takes the late one as for any output delay.
set delays {}

proc note_delay {command arguments} {
    set side ""
    set clock ""
    set reference ""
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -max - -min { set side [string range $word 1 end] }
            -clock { set clock [lindex $arguments [incr index]] }
            -reference_pin { set reference [lindex $arguments [incr index]] }
            default {
                if {![string match -* $word]} { lappend values $word }
            }
        }
    }
    if {$side eq "" || $clock eq "" || [llength $values] != 2} {
        error "$command $arguments: expected -max or -min, a clock, a delay and ports"
    }
    if {$reference eq ""} {
        error "$command -$side on $clock has no reference pin: the clock tree was not seen"
    }
    lappend ::delays [list $command $side [get_name [get_clocks $clock]] [lindex $values 0] $reference]
}

foreach command {set_input_delay set_output_delay} {
    rename ::$command ::own_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        note_delay COMMAND $args
        uplevel 1 [list ::own_COMMAND {*}$args]
    }]
}

run_check "chip constraints ctu_top $mode $corner" {
    set view_libs [dict create \
        ss $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
        tt $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
        ff $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
    read_lefs
    read_liberty [dict get $view_libs $corner]
    read_liberty $views/$store_macro.lib
    read_liberty $views/$queue_macro.lib
    read_liberty $views/${sector_macro}_$corner.lib
    read_def [required_file TOP_DEF]
    read_spef [required_file TOP_SPEF]
    check_loaded_annotation

    # The parasitics are read first, as sign-off reads them, since the reference pins are chosen on the
    # timed tree.
    set ::clock_tree_built 1
    read_sdc [required_file SDC]
    set_propagated_clock [all_clocks]
    if {![llength $delays]} {
        error "no port delay in $env(SDC)"
    }

    # Reference registers and their arrivals, rising edge, with the SDC's derates
    set table [open $env(ARRIVALS) w]
    puts $table "# port delays of $env(SDC) at $corner: command side clock delay reference early late"
    set index 0
    foreach delay $delays {
        lassign $delay command side clock value pin
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![known $early] || ![known $late]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        puts $table [format "%d %s %s %s %s %s %.4f %.4f" [incr index] $command $side $clock $value [get_full_name $pin] \
            $early $late]
    }
    close $table
    puts "chip constraints: [llength $delays] port delays in $env(ARRIVALS)"

    write_group_slacks [measure_groups $mode] $env(TABLE) "own constraints $env(SDC) on $env(TOP_DEF) at $corner"
}
