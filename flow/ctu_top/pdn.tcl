source flow/ctu_top/setup.tcl

load_stage floorplan

# Supply nets
# Cells, taps, the SRAMs (vccd1, vssd1) and the sectors (VDD, VSS) all join one domain.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Spine grid
# met1 rails under the cells, met4 straps across them, and met5 straps over the whole core, sectors and
# SRAMs included. The met5 straps are the top's supply pins.
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macros
# The met5 straps cross the SRAMs' met4 supply rings and the sectors' met4 straps, and drop onto them
# by via4. Neither grid draws a strap of its own.
define_pdn_grid -name sram -macro -cells [list $store_macro $queue_macro] -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}
# The halo on a sector's camera edge is only the gap to the port buffers' rows, whose rails must reach.
define_pdn_grid -name sector_west -macro -cells $sector_macro -orient R0 -grid_over_boundary \
    -halo [list $buffer_gap $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sector_west -layers {met4 met5}
define_pdn_grid -name sector_east -macro -cells $sector_macro -orient R180 -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $buffer_gap $macro_halo]
add_pdn_connect -grid sector_east -layers {met4 met5}

pdngen

check_supplies

save_stage pdn
