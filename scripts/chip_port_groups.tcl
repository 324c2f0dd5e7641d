# Port groups of the top for the chip's constraints, and their worst slacks

# group, buses, modes where timed
set port_groups {
    trg_in    {trg_valid trg_data}                                   {func shift capture}
    trg_ready {trg_ready}                                            {func shift capture}
    tag_ready {tag_ready}                                            {func shift capture}
    tag_out   {tag_valid tag_data}                                   {func shift capture}
    daq_ready {daq_ready}                                            {func shift capture}
    daq_out   {daq_valid daq_data}                                   {func shift capture}
    apb_in    {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata} {func shift capture}
    apb_out   {apb_prdata apb_pready apb_pslverr}                    {func shift capture}
    scan_out  {scan_out}                                             {func shift capture}
    scan_in   {scan_in}                                              {shift capture}
    scan_en   {scan_en}                                              {capture}
}

proc known {time} {
    expr {$time ne "" && abs($time) < 1e20}
}

proc mode_groups {mode} {
    set names {}
    foreach {group buses modes} $::port_groups {
        if {$mode in $modes} { lappend names $group }
    }
    return $names
}

# An input that reaches no pin, such as apb_paddr[1:0], is left out. OpenSTA alone times it as an endpoint.
proc input_is_read {port} {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net]} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}
}

# {group {setup hold port_count}}: the worst setup and hold slack over the group's ports, which are the start
# of every path from an input and the end of every path to an output. A group without
# a timed port is an error.
proc measure_groups {mode} {
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        regsub {\[\d+\]$} [get_full_name $port] {} bus
        dict lappend ports $bus $port
    }
    set figures {}
    foreach {group buses modes} $::port_groups {
        if {$mode ni $modes} continue
        set setup ""
        set hold ""
        set count 0
        foreach bus $buses {
            if {![dict exists $ports $bus]} {
                error "no port $bus"
            }
            foreach port [dict get $ports $bus] {
                if {[get_property $port direction] eq "input" && ![input_is_read $port]} continue
                set late [get_property $port slack_max]
                set early [get_property $port slack_min]
                if {![known $late] || ![known $early]} continue
                incr count
                set setup [expr {$setup eq "" ? $late : min($setup, $late)}]
                set hold [expr {$hold eq "" ? $early : min($hold, $early)}]
            }
        }
        if {!$count} {
            error "no timed port in group $group ($buses) in $mode"
        }
        dict set figures $group [list $setup $hold $count]
    }
    return $figures
}

proc write_group_slacks {figures file title} {
    set channel [open $file w]
    puts $channel "# $title: group setup hold ports"
    dict for {group values} $figures {
        lassign $values setup hold count
        puts $channel [format "%s %.4f %.4f %d" $group $setup $hold $count]
    }
    close $channel
}

proc read_group_slacks {file} {
    set channel [open $file]
    set figures {}
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[string match #* $line]} continue
        if {[llength $line] != 4 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
            close $channel
            error "$file: unreadable line '$line'"
        }
        dict set figures [lindex $line 0] [lrange $line 1 3]
    }
    close $channel
    if {![dict size $figures]} {
        error "$file holds no port group"
    }
    return $figures
}

# Every driver with a load must have parasitics from the extraction. Outputs that drive nothing (unused SRAM
# read ports, adder carries) and tie cells are listed bare by the reader and are let through.
proc check_loaded_annotation {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially} $text -> partial]} {
        error "report_parasitic_annotation gave no count: [string range $text 0 200]"
    }
    set section ""
    set loaded {}
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
        set name [string trim $line]
        if {$section eq "" || $name eq ""} continue
        if {$section eq "partially"} {
            lappend loaded $name
            continue
        }
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            if {[string match *conb* [get_property [get_cells -of_objects $driver] ref_name]]} continue
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "report_parasitic_annotation names $name, which is no pin or port"
        }
        if {![llength $net]} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend loaded $name
        }
    }
    verdict [expr {![llength $loaded]}] parasitics \
        "$bare drivers without parasitics and $partial partly annotated, [llength $loaded] of them with a load [lrange $loaded 0 4]"
}
