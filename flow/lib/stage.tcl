# Reading and saving the layout between stages

proc read_kit {corners} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner [dict get $::corner_libs $corner]
        }
    } else {
        read_liberty [dict get $::corner_libs [lindex $corners 0]]
    }
}

proc load_netlist {netlist} {
    read_verilog $netlist
    link_design $::level
}

proc load_stage {stage} {
    read_db $::build_dir/$stage.odb
}

proc set_wire_values {} {
    source $::platform/setRC.tcl
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
}
