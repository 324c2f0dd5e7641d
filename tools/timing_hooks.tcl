# Timing modes of the router's own, read by the project's timing checks (scripts/crosstalk_timing.tcl) and the
# crosstalk repair trial. Kept apart from layout_hooks.tcl, whose content is an input of every layout stage.

# Crosstalk estimate: the sign-off aim with its coupling factor alone free. Its other factors are pinned at
# no effect, since -share defaults to 1.15 in a design with clock gates and -stacks to 1. A factor of 1
# leaves coupling out (and reads CRPR as same_transition), 2 is the tool's estimate of sign-off.
proc layout_crosstalk_timing {factor} {
    set_signoff_aim -share 1 -early 1 -stacks 0 -pins 0 -cover 1 -ports 0 -coupling $factor
}

# Repair under the same estimate (flow/ctu_sector/crosstalk_eco.tcl). With a factor over 1 repairs also sharpen
# slow late edges. At the default price of area the setup repair took its own work back as not worth it.
proc layout_crosstalk_repair {factor} {
    layout_crosstalk_timing $factor
    set_opt_config -area_per_period 20
}

# The estimate is kept in the database, so a stage ends it before it is saved.
proc layout_plain_timing {} {
    set_signoff_aim -off
}
