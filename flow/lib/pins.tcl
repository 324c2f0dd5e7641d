# Pin placement by interface

# Places pins one after another along an edge of the die, from start in steps of step microns (negative runs
# south or west), each onto the nearest free track of the layer.
proc place_pin_run {pins edge start step layer} {
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set along $start
    foreach pin $pins {
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $height] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

proc bus_bits {bus low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$bus\[$bit\]"
    }
    return $bits
}
