# The chip's constraints of one mode and corner in OpenSTA on the hand-off's views, against the own constraints
source scripts/flat_design.tcl
source scripts/chip_port_groups.tcl

set mode $env(MODE)
set corner $env(CORNER)
set tolerance $env(TOLERANCE)

# A view of the hand-off, which must lie in its folder
proc handoff_file {path} {
    set folder [file normalize $::env(HANDOFF)]
    set path [file normalize $path]
    if {[string first $folder/ $path] != 0} {
        error "$path is outside the hand-off folder $folder"
    }
    if {![file readable $path]} {
        error "no file $path (make handoff writes it)"
    }
    return $path
}

run_check "chip constraints compare ctu_top $mode $corner" {
    set own [read_group_slacks [required_file TABLE]]
    set sdc [required_file SDC]

    set library_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    set libraries [dict create \
        ss $library_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
        tt $library_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
        ff $library_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
    read_liberty [dict get $libraries $corner]
    foreach lib [glob -nocomplain $env(HANDOFF)/macros/*.lib] {
        read_liberty [handoff_file $lib]
    }
    read_liberty [handoff_file $env(HANDOFF)/ctu_sector/ctu_sector_$corner.lib]
    read_verilog [handoff_file $env(HANDOFF)/ctu_top/ctu_top.v]
    link_design ctu_top
    read_spef [handoff_file $env(HANDOFF)/ctu_top/ctu_top_$corner.spef]
    check_loaded_annotation

    # The file is read with 'source' refused, so that it stands alone.
    rename ::source ::chip_source
    proc ::source {args} { error "the constraints source $args" }
    set failed [catch {read_sdc $sdc} message]
    rename ::source {}
    rename ::chip_source ::source
    if {$failed} {
        error "$sdc: $message"
    }
    set chip [measure_groups $mode]

    set report [open $env(REPORT) w]
    puts $report "Chip constraints [file tail $sdc] against the top's own constraints, mode $mode, corner $corner"
    puts $report ""
    puts $report "own:  [file tail $env(TABLE)], own constraints on the routed top (ECO DEF and SPEF) in OpenROAD"
    puts $report "chip: $sdc in OpenSTA on $env(HANDOFF): ctu_top.v, ctu_top_$corner.spef,"
    puts $report "      ctu_sector_$corner.lib and the SRAM views in macros/, with the kit's cells"
    puts $report ""
    puts $report "Worst slack over the ports of each group in ns, with 5% OCV; the gap is chip less own."
    puts $report ""
    puts $report [format "%-10s %6s %9s %9s %9s %9s %9s %9s" group ports "own setup" "chip" gap "own hold" "chip" gap]
    foreach group [mode_groups $mode] {
        if {![dict exists $own $group]} {
            verdict 0 "$group" "not in the own figures [file tail $env(TABLE)]"
            continue
        }
        lassign [dict get $own $group] own_setup own_hold own_count
        lassign [dict get $chip $group] chip_setup chip_hold chip_count
        set setup_gap [expr {$chip_setup - $own_setup}]
        set hold_gap [expr {$chip_hold - $own_hold}]
        puts $report [format "%-10s %6d %9.3f %9.3f %+9.4f %9.3f %9.3f %+9.4f" $group $chip_count \
            $own_setup $chip_setup $setup_gap $own_hold $chip_hold $hold_gap]
        verdict [expr {$chip_count == $own_count}] "$group ports" "$chip_count timed ports, own $own_count"
        verdict [expr {abs($setup_gap) <= $tolerance}] "$group setup" \
            [format "chip %.4f ns, own %.4f ns, gap %+.4f (tolerance %.3f)" $chip_setup $own_setup $setup_gap $tolerance]
        verdict [expr {abs($hold_gap) <= $tolerance}] "$group hold" \
            [format "chip %.4f ns, own %.4f ns, gap %+.4f (tolerance %.3f)" $chip_hold $own_hold $hold_gap $tolerance]
    }
    close $report
}
