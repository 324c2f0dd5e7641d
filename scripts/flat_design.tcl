# Loading a routed level for the check scripts, the sector alone or the top flat

set check_failures {}

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        lappend ::check_failures $item
    }
}

# Runs a check's script at global level. An error, such as a missing file, fails the check like a miss.
proc run_check {name script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "FAIL $name: $message"
        exit 1
    }
    if {[llength $::check_failures]} {
        puts "FAIL $name: [llength $::check_failures] items failed ([join $::check_failures {, }])"
        exit 1
    }
    puts "PASS $name"
}

proc required_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path]} {
        error "$variable: no file $path"
    }
    return $path
}

# The top is read with each sector's own netlist and parasitics under its instance.
proc load_level {level corner} {
    set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    set libraries [dict create \
        ss $library_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
        tt $library_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
        ff $library_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
    if {![dict exists $libraries $corner]} {
        error "no cell library for corner $corner"
    }
    read_liberty [dict get $libraries $corner]
    set sector_netlist [required_file SECTOR_NETLIST]
    set sector_spef [required_file SECTOR_SPEF_$corner]

    if {$level eq "ctu_sector"} {
        read_verilog $sector_netlist
        link_design ctu_sector
        read_spef $sector_spef
        check_annotation
        return
    }

    # The SRAMs have a typical view only, which stands in at every corner.
    foreach lib $::env(SRAM_LIBS) {
        if {![file readable $lib]} { error "no SRAM view $lib" }
        read_liberty $lib
    }
    set top_netlist [required_file TOP_NETLIST]
    set top_spef [required_file TOP_SPEF_$corner]
    read_verilog $top_netlist
    read_verilog $sector_netlist
    link_design ctu_top
    set sectors [get_cells -quiet u_sector*]
    if {[llength $sectors] != 4 || [get_property [lindex $sectors 0] ref_name] ne "ctu_sector"} {
        error "the top does not hold four sectors from the sector netlist"
    }
    read_spef $top_spef
    foreach sector {u_sector0 u_sector1 u_sector2 u_sector3} {
        read_spef -path $sector $sector_spef
    }
    check_annotation
}

# Every driver must have parasitics from the extraction, except a few such as tie cells; a file from another
# version of the netlist leaves most of them bare.
proc check_annotation {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially} $text -> partial]} {
        error "report_parasitic_annotation gave no count: $text"
    }
    set nets [llength [get_nets -hierarchical *]]
    verdict [expr {$bare <= 0.01 * $nets}] parasitics \
        "$bare of about $nets nets without parasitics and $partial partly annotated (at most 1% without)"
}

proc read_mode {level mode} {
    set ::clock_tree_built 1
    set folder [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
    read_sdc $folder/${level}_$mode.sdc
    set_propagated_clock [all_clocks]
}
