# Options of the router's own for the repairs of a functional ECO, read by eco/*/eco.tcl through ECO_HOOKS.
# Kept apart from layout_hooks.tcl, whose content is an input of every layout stage of the release.

# Repairs on the ECO's routed wires at high effort. At normal effort, laypnr's setup repair of the hold-off
# change on routed wires under the crosstalk estimate only resized cells, and took every buffer back as not
# worth its area (RSZ-9933, rows marked x), 0.43 ns short of the estimate (run record 035).
proc layout_eco_effort {} {
    set_opt_config -effort high
}
