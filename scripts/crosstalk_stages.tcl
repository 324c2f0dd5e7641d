# Stage by stage change of the worst paths of a routed sector under the router's crosstalk estimate
source scripts/flat_design.tcl
source [required_file TIMING_HOOKS]

set library_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries [dict create ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_lef [required_file TECH_LEF]
read_lef [required_file CELL_LEF]
read_liberty $library_dir/[dict get $libraries $env(CORNER)]
read_db [required_file LAYOUT_DB]
read_spef [required_file SPEF]
read_mode ctu_sector $env(MODE)
set delay [expr {$env(SIDE) eq "setup" ? "max" : "min"}]

# The start and the output pins of a path, with their arrivals
proc path_drivers {path} {
    set drivers {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![llength $drivers] || [get_property $pin direction] eq "output" || [get_property $pin is_port]} {
            lappend drivers [list [get_full_name $pin] [get_property $point arrival]]
        }
    }
    # A register's clock to output is a stage too, timed from its clock pin.
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock==1"]
        set drivers [linsert $drivers 0 [list [get_full_name $clock_pin] [get_property $clock_pin arrival_${::delay}_rise]]]
    }
    return $drivers
}

layout_crosstalk_timing $env(COUPLING)
set paths [find_timing_paths -path_delay $delay -group_path_count $env(ENDS) -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach path $paths {
    lappend worst [list [get_property $path slack] $path]
}
set worst [lrange [lsort -real -index 0 $worst] 0 [expr {$env(ENDS) - 1}]]

foreach item $worst {
    lassign $item coupled_slack path
    set end [get_full_name [get_property $path endpoint]]
    set coupled [path_drivers $path]
    set throughs {}
    foreach driver [lrange $coupled 1 end] {
        if {[get_property [get_pins -quiet [lindex $driver 0]] is_clock] == 1 || [get_full_name [get_property $path startpoint]] eq [lindex $driver 0]} continue
        lappend throughs -through [get_pins [lindex $driver 0]]
    }
    set start [get_property $path startpoint]

    layout_crosstalk_timing 1
    set reference [lindex [find_timing_paths -path_delay $delay -from $start {*}$throughs -to [get_property $path endpoint]] 0]
    set plain_slack [get_property $reference slack]
    set plain [path_drivers $reference]
    layout_crosstalk_timing $env(COUPLING)
    if {[llength $plain] != [llength $coupled]} {
        error "the path to $end has [llength $plain] stages without coupling and [llength $coupled] with it"
    }
    puts [format "path %s %s to %s: slack %.3f ns without coupling, %.3f ns with, change %+.3f ns" \
        $env(SIDE) [get_full_name $start] $end $plain_slack $coupled_slack [expr {$coupled_slack - $plain_slack}]]

    set previous_coupled [lindex $coupled 0 1]
    set previous_plain [lindex $plain 0 1]
    foreach driver [lrange $coupled 1 end] reference_driver [lrange $plain 1 end] {
        lassign $driver name arrival
        set plain_arrival [lindex $reference_driver 1]
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
        } else {
            set pin [get_ports $name]
            set cell port
        }
        set net [get_nets -of_objects $pin]
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        set stage_coupled [expr {$arrival - $previous_coupled}]
        set stage_plain [expr {$plain_arrival - $previous_plain}]
        puts [format "    stage %-60s %-28s fanout %2d  %.3f -> %.3f ns (%+.3f)  net %s" $name [regsub {^sky130_fd_sc_hd__} $cell {}] \
            $loads $stage_plain $stage_coupled [expr {$stage_coupled - $stage_plain}] [get_full_name $net]]
        set previous_coupled $arrival
        set previous_plain $plain_arrival
    }
}
