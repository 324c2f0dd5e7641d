# Reading the constraints strictly, and the checks that CI holds the flow to

# Every name or pattern that an SDC query gives must match something: a constraint that matches nothing is
# an error here, where the tools only warn.
proc strict_query {query args} {
    set found [::loose_$query {*}$args]
    if {"-quiet" in $args} {
        return $found
    }
    if {"-of_objects" in $args || [llength $args] == 0 || [string match -* [lindex $args end]]} {
        if {![llength $found]} { error "$query $args matches nothing" }
        return $found
    }
    set options [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
        if {![llength [::loose_$query {*}$options $pattern]]} {
            error "$query $pattern matches nothing"
        }
    }
    return $found
}

proc read_strict_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::loose_$query
        interp alias {} ::$query {} strict_query $query
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        interp alias {} ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# The flow times scan_en as a data input, so that repair also sees the shift paths (SCD) and the clock gate
# enables (SCE); sign-off holds it constant per mode.
proc read_flow_sdc {} {
    read_strict_sdc $::func_sdc
    unset_case_analysis [get_ports $::scan_enable]
}

proc check_timing_setup {} {
    if {![check_setup -verbose]} {
        error "the constraints leave gaps (check_setup above)"
    }
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Timing views of a hardened level are written without the boundary's driving cells, which write_timing_model
# would count into every arc. The derates stay: the level above derates only the view's arcs, so a view
# written without them left the OCV of the block's own clock tree out of its setup and hold checks, and the
# top's model read the camera ports up to 0.35 ns better than flat timing at ss.
proc read_view_sdc {sdc folder} {
    file mkdir $folder
    foreach file [glob [file dirname $sdc]/*.sdc] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set channel [open $folder/[file tail $file] w]
        foreach line [split [string trimright $text] "\n"] {
            if {![string match set_driving_cell* $line]} { puts $channel $line }
        }
        close $channel
    }
    read_strict_sdc $folder/[file tail $sdc]
}
