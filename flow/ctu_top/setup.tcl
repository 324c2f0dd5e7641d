# ctu_top settings, sourced by each stage script
set level ctu_top
set build_dir $env(BUILD_DIR)
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

# Kit
set platform $env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create \
    slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# Macros
# The SRAM views are run-time copies without the 0.04 ns pin caps (see the SDC). Each SRAM has only a
# typical view, which stands in at every corner. The sector's views are its own abstract and timing models.
set store_macro sky130_sram_2kbyte_1rw1r_32x512_8
set queue_macro sky130_sram_1kbyte_1rw1r_32x256_8
set sector_macro ctu_sector
set views $build_dir/views
set macro_lefs [list $views/$store_macro.lef $views/$queue_macro.lef $views/$sector_macro.lef]
set macro_libs [dict create \
    slow [list $views/$store_macro.lib $views/$queue_macro.lib $views/${sector_macro}_ss.lib] \
    fast [list $views/$store_macro.lib $views/$queue_macro.lib $views/${sector_macro}_ff.lib]]

# Floorplan
set core_margin 20.0
set spine_width 1450.0
set sector_gap 40.0
set store_channel 60.0
set band_height 80.0
set queue_channel 60.0
set top_band 40.0
set sram_grid 6.9
set sram_offset 0.8
set macro_halo 10.0
set signal_layers met1-met5
set clock_layers met3-met5

# Constraints
set func_sdc constraints/ctu_top_func.sdc
set shift_sdc constraints/ctu_top_shift.sdc
set scan_enable scan_en

# Scan
set scan_chains 4
set scan_band 12.0

# Placement
set place_density 0.55

# Clock trees
set cts_buffers {sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 24
set cts_cluster_diameter 80
set cts_max_skew 0.15
set htree_buffer sky130_fd_sc_hd__clkbuf_16
set pad_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set delay_cells {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc read_lefs {} {
    foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
        read_lef $lef
    }
}

proc read_libraries {corners} {
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        foreach lib [concat [list [dict get $::corner_libs $corner]] [dict get $::macro_libs $corner]] {
            read_liberty {*}$option $lib
        }
    }
}

# One line for each of the worst late paths: slack, logic depth (cells between the launching and capturing
# pins), start and end.
proc report_path_summary {file count} {
    set out [open $file w]
    puts $out [format "%9s %6s  %-70s %s" slack depth startpoint endpoint]
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set ends {}
        foreach pin [list $start $finish] {
            if {![$pin is_top_level_port]} {
                lappend ends [get_full_name [$pin instance]]
            }
        }
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set name [get_full_name [$pin instance]]
            if {$name ni $ends} {
                lappend cells $name
            }
        }
        puts $out [format "%9.3f %6d  %-70s %s" [get_property $end slack] [llength [lsort -unique $cells]] \
            [get_full_name $start] [get_full_name $finish]]
    }
    close $out
}
