# Bad input for the port budget report: the register ring cut off from timing in functional mode
$a set_false_path -through [get_pins {u_sector*/ring_*}]
