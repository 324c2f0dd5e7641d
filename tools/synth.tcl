# gatesyn script for one level of the design; the Makefile sets the environment
set level $env(LEVEL)
set out $env(OUT_DIR)
file mkdir $out

set_thread_count $env(THREADS)

# Libraries
# The slow corner sets the netlist; the SRAMs and a hardened sector come last, since the first file sets the units.
set dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dl* sky130_fd_sc_hd__clkdlybuf4s*
}
read_liberty -dont_use $dont_use $env(SLOW_LIB)
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF) $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}

# Registers
# Every register of the RTL keeps its cell, name and polarity, so that sign-off's RTL check, eqcheck and the
# scan chains find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# Design
foreach box $env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $level {*}$env(RTL_FILES)
if {$env(KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$env(KEEP_MODULES)
}
read_sdc -read_dir /opt/signoff $env(SDC)

# Every register becomes a scan flip-flop after synthesis, whose input mux costs about 0.3 ns more setup at the
# slow corner, so synthesis keeps that much more margin than the constraints.
set_clock_uncertainty -setup [expr {0.4 + 0.3}] [all_clocks]

synthesize -effort high -stages $out/stages

# Results
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
