# tool invocations of the flow; the Makefile uses only what is defined here

THREADS := 8
TOP := pierrot_fbd
BUILD := build
KIT_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis: gatesyn, from its Tcl script (out_dir top parameters sdc rtl..)
SYNTHESIS = gatesyn tools/synth.tcl

# layout stages: laypnr, one session a stage, with OpenROAD's Tcl
LAYOUT = laypnr -exit

# pictures: OpenROAD's viewer without a display
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# GDS merge: KLayout's Python module, in the machine's EDA Python or the default one
GDS_MERGE = $(or $(PYTHON_EXE),python3)

# sign-off
SIGNOFF = signoff

# equivalence: gatesyn writes the RTL as a reference, eqcheck proves a netlist against it.
# Scan shift is held off, the scan outputs are taken off both sides, and the synthesis stages guide the
# search. The control rule is off: a register that resets to 1 is a clear flop holding its complement,
# as the kit's only flop with a set pin is a scan flop, and the rule finds no partner for its clear.
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real folder
# with its inputs one level below.
# $(1) netlist, $(2) work folder, $(3) synthesis folder
define EQUIVALENCE
rm -rf $(2) && mkdir -p $(2)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) -G NUM_LANES=$(NUM_LANES) --remove-port scan_out \
    --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(RTL_FILES)
python3 tools/netlist_without_ports.py $(1) $(2)/in/netlist.v $(TOP) scan_out
cp -r $(3)/stages $(2)/in/stages
printf '%s\n' "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: $(TOP)" "verilog_design2_top: $(TOP)" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
    "mode: replace" "golden_x: free" "control_rule: off" "coarse_cells: true" "clock: [clk]" "constants: {scan_en: 0}" \
    "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 3600" "report_json: report.json" \
    "log_file: eqcheck.log" > $(2)/job.yaml
cd $$(realpath $(2)) && eqcheck --config job.yaml
endef
comma := ,

# measurements beside sign-off
# simulation of netlists and harnesses: poppy in four states, the kit's cell models without their
# timing, the memories' functional models
SIMULATION = poppy sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --threads 4
# netlist queries: OpenSTA; power and layout queries: OpenROAD, which reads the layout as DEF
NETLIST_QUERY = sta -no_splash -exit
LAYOUT_QUERY = openroad -no_init -exit
