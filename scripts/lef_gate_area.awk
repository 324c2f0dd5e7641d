# Gate areas for the top's copies of the macro LEFs (SRAMs and the sector's abstract).
# Usage: awk -f scripts/lef_gate_area.awk in.lef > out.lef
#
# Antenna repair at the top reads a macro input's gate area from ANTENNAGATEAREA, by layer:
# - An input without any gets 0.06 um2 on every layer. Neither the SRAMs' LEFs nor the abstract's
#   scan_mode pin state one, so antenna repair would pass nets into them that the GDS then fails.
# - An input whose gate area is given only on other layers than its pin's (the abstract gives it on
#   the layer where the sector's own wire reaches the gate, met4 for some met3 pins) gets its largest
#   area once more on the pin's layer. The sign-off antenna check counts the gate on the pin's layer
#   together with the sector's own wire on it, which the abstract states as partial area; without the
#   line the top's repair saw no gate there and left such a net over the ratio.
# All other lines pass unchanged.

function flush(   i) {
    for (i = 1; i <= count; i++) {
        print line[i]
        if (line[i] ~ /DIRECTION INPUT/) {
            if (!gate)
                print "    ANTENNAGATEAREA 0.06 ;"
            else if (pin_layer != "" && !("*" in gate_layer) && !(pin_layer in gate_layer))
                printf "    ANTENNAGATEAREA %s LAYER %s ;\n", max_area, pin_layer
        }
    }
}

/^ *PIN / {
    inpin = 1; count = 0; gate = 0; max_area = ""; pin_layer = ""; inport = 0
    split("", gate_layer)
}

inpin {
    line[++count] = $0
    if ($1 == "ANTENNAGATEAREA") {
        gate = 1
        if (max_area == "" || $2 + 0 > max_area + 0) max_area = $2
        if ($3 == "LAYER") gate_layer[$4] = 1
        else gate_layer["*"] = 1
    }
    if ($1 == "PORT") inport = 1
    if (inport && $1 == "LAYER" && pin_layer == "") pin_layer = $2
    if ($1 == "END" && NF == 2) { flush(); inpin = 0 }
    next
}

{ print }
