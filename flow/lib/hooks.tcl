# Tool settings that the layout scripts take from the tool folder, with plain defaults

proc layout_cts_options {max_skew} {
    return {}
}

set ::layout_hold_options {}

proc layout_repair_extracted {setup_margin hold_margin rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

proc layout_crosstalk_aim {factor} {}

proc layout_aim_off {} {}

if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
