source flow/ctu_top/setup.tcl

read_lefs
read_libraries slow
load_netlist $build_dir/synth.v
read_flow_sdc
set_dont_use $dont_use

set block [ord::get_db_block]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no instance of $master"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    return [list [microns [$cell getWidth]] [microns [$cell getHeight]]]
}

# Lowest position at or above y that puts a macro's top edge sram_offset above a line of the sram_grid.
proc sram_bottom_above {y height} {
    set line [expr {ceil(($y + $height - $::sram_offset) / $::sram_grid)}]
    return [expr {$line * $::sram_grid + $::sram_offset - $height}]
}

# Highest position whose top edge is at or below y and sram_offset above a line of the sram_grid.
proc sram_bottom_below {y height} {
    set line [expr {floor(($y - $::sram_offset) / $::sram_grid)}]
    return [expr {$line * $::sram_grid + $::sram_offset - $height}]
}

# Takes the rows out of a box, keeping the pieces of each row on either side of it.
proc remove_rows_in {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_bottom [microns [$row_box yMin]]
        set row_top [microns [$row_box yMax]]
        set row_left [microns [$row_box xMin]]
        set row_right [microns [$row_box xMax]]
        if {$row_top <= $y0 || $row_bottom >= $y1 || $row_right <= $x0 || $row_left >= $x1} continue
        set site [$row getSite]
        set site_width [microns [$site getWidth]]
        set name [$row getName]
        set orient [$row getOrient]
        set origin_y [$row_box yMin]
        odb::dbRow_destroy $row
        set keep_left [expr {int(floor(($x0 - $row_left) / $site_width))}]
        if {$keep_left > 0} {
            odb::dbRow_create $block ${name}_left $site [$row_box xMin] $origin_y $orient HORIZONTAL $keep_left [$site getWidth]
        }
        set skip [expr {int(ceil(($x1 - $row_left) / $site_width))}]
        set keep_right [expr {int(round(($row_right - $row_left) / $site_width)) - $skip}]
        if {$keep_right > 0} {
            set start [expr {[$row_box xMin] + $skip * [$site getWidth]}]
            odb::dbRow_create $block ${name}_right $site $start $origin_y $orient HORIZONTAL $keep_right [$site getWidth]
        }
    }
}

# Outline
# The die is the one of RTL freeze, fixed here so that a later sector or netlist cannot move it. It was
# sized from the sector's outline: two sectors and the channel between them up the core, two sector
# columns, their gaps and the spine across it, on whole sites and rows about core_margin in from the die.
# On the west and east the core reaches to buffer_margin from the die edge, so that the camera ports'
# buffers get rows between the die edge and the sectors' camera edges.
lassign $die_size die_width die_height
lassign [master_size $sector_macro] sector_width sector_height
set site_master [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set sector_west [expr {ceil($core_margin / $site_width) * $site_width}]
set core_left [expr {ceil($buffer_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$die_width - $core_left}]
set core_width [expr {$core_right - $core_left}]
set core_top [expr {$die_height - $core_bottom}]
set core_height [expr {$core_top - $core_bottom}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sectors in the corners
# Sectors 0 and 1 stand in R0 with their camera edge on the west; 2 and 3 are turned R180, so that their
# camera edge faces east and their spine edge faces the centre.
set sector_east [expr {$die_width - $sector_west - $sector_width}]
set sector_channel [expr {$core_top - $core_bottom - 2.0 * $sector_height}]
set spine_left [expr {$sector_west + $sector_width + $sector_gap}]
set spine_right [expr {$sector_east - $sector_gap}]
set sector_place [dict create \
    0 [list $sector_west $core_bottom R0] \
    1 [list $sector_west [expr {$core_top - $sector_height}] R0] \
    2 [list $sector_east [expr {$core_top - $sector_height}] R180] \
    3 [list $sector_east $core_bottom R180]]
foreach inst [instances_of $sector_macro] {
    regexp {sector(\d)} [$inst getName] -> index
    lassign [dict get $sector_place $index] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um from (%.2f, %.2f)" \
    $die_width $die_height $core_width $core_height $core_left $core_bottom]
puts [format "floorplan: sector %.2f x %.2f um, channel between sector rows %.2f um" \
    $sector_width $sector_height $sector_channel]
puts [format "floorplan: spine %.2f to %.2f um, %.2f um wide, %.1f um from each sector column" \
    $spine_left $spine_right [expr {$spine_right - $spine_left}] $sector_gap]
if {$sector_channel < 0.0 || $sector_channel > $sector_gap} {
    error "sector channel of $sector_channel um is outside 0 to $sector_gap um"
}

# Event store at the foot of the spine
# The two macros stand side by side about the die centre with the clock trunk's channel between them.
# The low word is on the west. Both are mirrored so that their read ports (port 1) face down to the DAQ
# pins and their side pins face the channel: the west one MX, the east one R180.
lassign [master_size $store_macro] store_width store_height
set centre [expr {$die_width / 2.0}]
set store_bottom [sram_bottom_above [expr {$core_bottom + $band_height}] $store_height]
set store_top [expr {$store_bottom + $store_height}]
set store_west [expr {$centre - $store_channel / 2.0 - $store_width}]
set store_east [expr {$centre + $store_channel / 2.0}]
foreach inst [instances_of $store_macro] {
    if {[string match *low* [$inst getName]]} {
        place_macro -macro_name [$inst getName] -location [list $store_west $store_bottom] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $store_east $store_bottom] -orientation R180 -exact
    }
}
puts [format "floorplan: event store %.2f to %.2f um across, %.2f to %.2f um up, channel %.1f um, band beneath %.2f um" \
    $store_west [expr {$store_east + $store_width}] $store_bottom $store_top $store_channel [expr {$store_bottom - $core_bottom}]]

# Tag queues beside their sectors
# Queue k stands on the spine edge next to sector k, with its read port (port 1) at its bottom corner
# nearest the sector's middle pins and its write port at the top corner towards the centre column.
# Queues 0 and 3 sit above the event store, 1 and 2 under a band along the top edge.
lassign [master_size $queue_macro] queue_width queue_height
set queue_low [sram_bottom_above [expr {$store_top + $queue_channel}] $queue_height]
set queue_high [sram_bottom_below [expr {$core_top - $top_band}] $queue_height]
set queue_west $store_west
set queue_east [expr {$store_east + $store_width - $queue_width}]
set queue_place [dict create \
    0 [list $queue_west $queue_low R180] \
    1 [list $queue_west $queue_high R180] \
    2 [list $queue_east $queue_high MX] \
    3 [list $queue_east $queue_low MX]]
foreach inst [instances_of $queue_macro] {
    regexp {queue(\d)} [$inst getName] -> index
    lassign [dict get $queue_place $index] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
puts [format "floorplan: tag queues 0 and 3 at %.2f um up (channel %.2f um over the store), 1 and 2 at %.2f um (band %.2f um)" \
    $queue_low [expr {$queue_low - $store_top}] $queue_high [expr {$core_top - $queue_high - $queue_height}]]
puts [format "floorplan: centre column %.2f to %.2f um across" [expr {$queue_west + $queue_width}] $queue_east]

# Rows
# Rows are cut around every macro with the halo, except on the sectors' camera edges, where the port
# buffers' rows stop buffer_gap short of the sector. The channels between sectors 0 and 1 and between 2
# and 3 carry only wires, so their rows are removed, which also keeps taps out of them.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $macro_halo}]
    set right [expr {[microns [$box xMax]] + $macro_halo}]
    if {[[$inst getMaster] getName] eq $sector_macro} {
        if {[$inst getOrient] eq "R0"} {
            set left [expr {[microns [$box xMin]] - $buffer_gap}]
        } else {
            set right [expr {[microns [$box xMax]] + $buffer_gap}]
        }
    }
    remove_rows_in $left [expr {[microns [$box yMin]] - $macro_halo}] $right [expr {[microns [$box yMax]] + $macro_halo}]
}
set channel_bottom [expr {$core_bottom + $sector_height}]
set channel_top [expr {$core_top - $sector_height}]
remove_rows_in $core_left $channel_bottom [expr {$sector_west + $sector_width + $macro_halo}] $channel_top
remove_rows_in [expr {$sector_east - $macro_halo}] $channel_bottom $core_right $channel_top

# Soft blockages
# The placer would fill the channels between SRAMs with logic, and global routing then overflows at their
# mouths. Soft blockages keep the placer out and leave room for repair and clock buffers.
create_blockage -soft -region [list [expr {$store_west + $store_width}] $store_bottom $store_east $store_top]
create_blockage -soft -region [list $queue_west $store_top [expr {$queue_west + $queue_width}] $queue_low]
create_blockage -soft -region [list $queue_east $store_top [expr {$queue_east + $queue_width}] $queue_low]
create_blockage -soft -region [list $queue_west [expr {$queue_high + $queue_height}] [expr {$queue_west + $queue_width}] $core_top]
create_blockage -soft -region [list $queue_east [expr {$queue_high + $queue_height}] [expr {$queue_east + $queue_width}] $core_top]

# Camera links on the die edge beside their sector
# Each trg_* and tag_* port faces the sector pin that it joins, so the links keep the sector's link order
# and cross the margin straight.
proc sector_pin_of {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::sector_macro]} {
            return $iterm
        }
    }
    error "[$bterm getName] reaches no sector pin"
}
set placed 0
foreach bterm [$block getBTerms] {
    if {![string match {trg_*} [$bterm getName]] && ![string match {tag_*} [$bterm getName]]} continue
    set iterm [sector_pin_of $bterm]
    set box [$iterm getBBox]
    set y [microns [$box yCenter]]
    set x [expr {[microns [$box xCenter]] < $centre ? 0.0 : $die_width}]
    place_pin -pin_name [$bterm getName] -layer met3 -location [list $x $y] -force_to_die_boundary
    incr placed
}
puts "floorplan: $placed camera link pins placed"

# DAQ, APB, clocks, resets and test at the bottom centre
# trig_clk sits at the die centre, under the trunk channel. The DAQ word runs outwards from the clock pins
# under the macro that holds it, with bit 31 and bit 63 nearest the centre, the way the read ports run.
set pitch 2.3
place_pin -pin_name trig_clk -layer met2 -location [list $centre 0] -force_to_die_boundary
set west_pins [concat pclk presetn scan_clk daq_valid daq_ready [lreverse [bus_bits daq_data 0 31]] \
    apb_pready apb_pslverr [bus_bits apb_prdata 0 31] apb_psel apb_penable apb_pwrite \
    [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] [bus_bits scan_in 0 3]]
set east_pins [concat trig_rst_n scan_mode scan_en [lreverse [bus_bits daq_data 32 63]] [bus_bits scan_out 0 3]]
place_pin_run $west_pins south [expr {$centre - $pitch}] -$pitch met2
place_pin_run $east_pins south [expr {$centre + $pitch}] $pitch met2

# Taps
# The rows are already cut, so the tap step cuts no more than the narrowest gap.
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $buffer_gap -halo_width_y $buffer_gap

# Scan flip-flops
swap_scan_flops $scan_enable

save_stage floorplan
