# Tool commands of the flow. The Makefile calls only these variables and macros.

THREADS ?= 4

# Synthesis: gatesyn runs tools/synth.tcl, which reads its settings from the environment
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synth_run = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# Place and route: laypnr takes OpenROAD's command line and Tcl
PNR := laypnr -threads $(THREADS) -no_splash -exit
# Options and commands of laypnr's own that the layout scripts use, through flow/lib/hooks.tcl
export LAYOUT_HOOKS := tools/layout_hooks.tcl
# Options of laypnr's own for the repairs of the functional ECO, apart from the layout stages' own
export ECO_HOOKS := tools/eco_hooks.tcl
pnr_run = $(PNR) $(1) > $(2) 2>&1
# Timing modes of laypnr's own that the timing checks use
export TIMING_HOOKS := tools/timing_hooks.tcl

# Pictures: OpenROAD itself, which reads DEF, since laypnr draws nothing
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_splash
viewer_run = echo '$(1)' | $(VIEWER) > $(2) 2>&1

# GDS: KLayout streams the DEF with the flow's own script, then the pins are copied onto drawn metal
# $(call gds_run,LYT,DEF,TOP,CELL_GDS,OUT,LOG)
GDS_STREAM := $(FLOW_HOME)/util/def2stream.py
gds_run = klayout -zz -rd tech_file=$(1) -rd layer_map= -rd in_def=$(2) -rd design_name=$(3) -rd in_files="$(4)" \
    -rd seal_file= -rd out_file=$(5) -r $(GDS_STREAM) > $(6) 2>&1 && \
    klayout -zz -rd gds=$(5) -r scripts/gds_pins.py >> $(6) 2>&1

# Simulation
SIM := poppy sim

# A bench from a file list, in four states; the kit's cell models run without their timing.
# $(call sim_run,FILE_LIST,TOP,LOG)
sim_run = $(SIM) -f $(1) --top $(2) --threads $(THREADS) --seed 1 -nospecify > $(3) 2>&1

# Equivalence of a layout netlist with scan against the RTL: the reference is the RTL without scan_out, the
# netlist loses that port too, and scan_en is held low. eqcheck refuses paths through the build link and
# inputs in its own folder, so it runs in the real folder with its inputs one level below.
# $(call equiv_run,TOP,NETLIST,RTL,STAGES,FOLDER)
EQUIV := eqcheck
define equiv_run
rm -rf $(5) && mkdir -p $(5)/in
cp -r $(4) $(5)/in/stages
perl -0pe 's/\n\s*scan_out,//; s/\boutput \[(\d+):0\] scan_out;/wire [$$1:0] scan_out;/' $(2) > $(5)/in/net.v
$(SYNTH) ref --top $(1) --lib $(SLOW_LIB) --remove-port scan_out --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(3) \
    > $(5)/ref.log 2>&1
printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" "liberty_files: ['$(SLOW_LIB)']" \
    "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: ['clk']" "constants: {scan_en: 0}" \
    "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 1200" "report_json: report.json" \
    "log_file: equiv.log" > $(5)/job.yaml
cd $(5) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 5 run.log; exit 1; }
tail -n 1 $(5)/run.log
endef
