include tools/tools.mk

NUM_LANES ?= 3
RTL_FILES ?= $(shell cat rtl/files.f)
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR := $(BUILD)/flow
PLACED := $(FLOW_DIR)/6_placed
KEYS := $(BUILD)/keys
FLOW_COMMON := flow/common.tcl flow/settings.tcl
ROUTE_COMMON := $(FLOW_COMMON) flow/scenes.tcl flow/extraction.tcl flow/route_settings.tcl flow/clock_taps.tcl
SDC_MODES := $(SDC_FUNC) $(SDC_SHIFT)
MEMORY_VIEWS := $(BUILD)/views
MEMORY_LIBS := $(foreach memory,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(MEMORY_VIEWS)/$(memory)_$(corner).lib))
FLOW_ENV = FLOW_BUILD=$(FLOW_DIR) FLOW_TOP=$(TOP) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC_FUNC) \
    FLOW_SDC_FUNC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT)
export MEMORY_VIEWS

.PHONY: all synth synth-lanes place route gds clock-report clock-network clock-network-bad-inputs views views-power views-check views-bad-inputs signoff signoff-quick flow-ci equivalence equivalence-final early check-floorplan check-bad-inputs clean FORCE
.DELETE_ON_ERROR:

all: place

# content keys
# A step reruns only when the bytes of its inputs or its settings change, not their dates.
$(KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@{ echo '$(KEY_$*)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# memory views
# run-time copies of the kit's memory Liberty, with the read data capacitance limit in picofarads
$(MEMORY_VIEWS)/%.lib: $(KIT_VIEWS)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14" *;/max_capacitance : 0.064 ;/' $< > $@
	@grep -q "max_capacitance : 0.064 ;" $@

# synthesis
KEY_synth := $(TOP) NUM_LANES=$(NUM_LANES)
$(KEYS)/synth.key: $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FUNC) $(MEMORY_LIBS)

$(SYNTH_NETLIST): $(KEYS)/synth.key
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $(SYNTH_DIR) $(TOP) NUM_LANES=$(NUM_LANES) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# trial synthesis at each lane count, kept apart from the flow's netlist
synth-lanes:
	$(MAKE) synth NUM_LANES=2 SYNTH_DIR=$(BUILD)/synth_lanes2 KEYS=$(BUILD)/keys_lanes2
	$(MAKE) synth NUM_LANES=3 SYNTH_DIR=$(BUILD)/synth_lanes3 KEYS=$(BUILD)/keys_lanes3

# layout stages, each a database and a DEF
stage_script = flow/$(subst $(firstword $(subst _, ,$*))_,,$*).tcl

$(KEYS)/1_floorplan.key: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FUNC) $(MEMORY_LIBS)
$(KEYS)/2_scan_swap.key: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(KEYS)/3_power_grid.key: $(FLOW_DIR)/2_scan_swap.odb flow/power_grid.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(KEYS)/4_global_place.key: $(FLOW_DIR)/3_power_grid.odb flow/global_place.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(KEYS)/5_scan_stitch.key: $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FUNC)
$(KEYS)/6_placed.key: $(FLOW_DIR)/5_scan_stitch.odb flow/placed.tcl flow/spares.tcl $(FLOW_COMMON) $(SDC_FUNC)

$(KEYS)/7_clock_tree.key: $(PLACED).odb flow/clock_tree.tcl $(ROUTE_COMMON) $(SDC_MODES) $(MEMORY_LIBS)
$(KEYS)/8_tree_repair.key: $(FLOW_DIR)/7_clock_tree.odb flow/tree_repair.tcl $(ROUTE_COMMON) $(SDC_MODES)
$(KEYS)/9_global_route.key: $(FLOW_DIR)/8_tree_repair.odb flow/global_route.tcl $(ROUTE_COMMON) $(SDC_MODES)
$(KEYS)/10_antennas.key: $(FLOW_DIR)/9_global_route.odb flow/antennas.tcl $(ROUTE_COMMON) $(SDC_MODES)
$(KEYS)/11_fill.key: $(FLOW_DIR)/10_antennas.odb flow/fill.tcl $(ROUTE_COMMON) $(SDC_MODES)
$(KEYS)/12_detailed_route.key: $(FLOW_DIR)/11_fill.odb flow/detailed_route.tcl $(ROUTE_COMMON) $(SDC_MODES)
$(KEYS)/13_eco.key: $(FLOW_DIR)/12_detailed_route.odb flow/eco.tcl $(ROUTE_COMMON) $(SDC_MODES)
$(KEYS)/14_final.key: $(FLOW_DIR)/13_eco.odb flow/final.tcl $(ROUTE_COMMON) $(SDC_MODES)

$(FLOW_DIR)/%.odb: $(KEYS)/%.key
	@mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(LAYOUT) $(stage_script) > $(FLOW_DIR)/$*.log 2>&1 || { tail -30 $(FLOW_DIR)/$*.log; exit 1; }
	@grep -E "^(floorplan|scan swap|scan stitch|clock tree|antennas|detailed route):|^(worst slack|tns)|GRT-9010|DRT-.*violations" \
	    $(FLOW_DIR)/$*.log || true

$(PLACED).def $(PLACED).v: $(PLACED).odb ;

$(KEYS)/picture.key: $(PLACED).def flow/picture.tcl flow/settings.tcl

$(PLACED).png: $(KEYS)/picture.key
	PICTURE_DEF=$(PLACED).def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/picture.log; exit 1; }

place: $(PLACED).odb $(PLACED).png

ROUTED := $(FLOW_DIR)/12_detailed_route
FINAL := $(FLOW_DIR)/14_final
route: $(ROUTED).odb

$(FINAL).def $(FINAL).v $(FINAL).spef $(FINAL)_max.spef $(FINAL)_min.spef: $(FINAL).odb ;

# GDS: the routed DEF with the kit's layouts of the cells and memories, merged by KLayout from run-time
# copies of the kit's files
KIT_COPY := $(BUILD)/kit
KIT_FILES := sg13g2.lyt sg13g2.map lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef gds/sg13g2_stdcell.gds \
    $(foreach memory,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,lef/$(memory).lef gds/$(memory).gds)

$(KIT_COPY)/%: $(KIT_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(KEYS)/gds.key: $(FINAL).def flow/gds_merge.py $(addprefix $(KIT_COPY)/,$(KIT_FILES))

# $(1) DEF, $(2) GDS, $(3) log
define MERGE_GDS
$(GDS_MERGE) flow/gds_merge.py $(KIT_COPY)/sg13g2.lyt $(KIT_COPY)/sg13g2.map $(1) $(2) $(TOP) \
    $(addprefix $(KIT_COPY)/,$(filter %.lef,$(KIT_FILES))) -- $(addprefix $(KIT_COPY)/,$(filter %.gds,$(KIT_FILES))) \
    > $(3) 2>&1 || { tail -20 $(3); exit 1; }
@tail -1 $(3)
endef

$(FINAL).gds: $(KEYS)/gds.key
	$(call MERGE_GDS,$(FINAL).def,$@,$(FLOW_DIR)/gds.log)

$(KEYS)/final_picture.key: $(FINAL).def flow/picture.tcl flow/settings.tcl

$(FINAL).png: $(KEYS)/final_picture.key
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/final_picture.log; exit 1; }

gds: $(FINAL).gds $(FINAL).png

# the clock network's routes on the final layout, every other net hidden
$(KEYS)/clock_picture.key: $(FINAL).def flow/picture.tcl flow/settings.tcl

$(FINAL)_clock.png: $(KEYS)/clock_picture.key
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_NETS=clock $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/clock_picture.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/clock_picture.log; exit 1; }

.PHONY: clock-picture
clock-picture: $(FINAL)_clock.png

# clock insertion delay and skew by group, on the final layout, at the slow corner with maximum RC and the
# fast corner with minimum RC, each in a session of its own
clock-report: $(FINAL).odb
	$(FLOW_ENV) CLOCK_CORNER=slow CLOCK_ARRIVALS=$(FLOW_DIR)/reports/clock_arrivals_slow.txt $(LAYOUT) scripts/clock_report.tcl
	$(FLOW_ENV) CLOCK_CORNER=fast CLOCK_ARRIVALS=$(FLOW_DIR)/reports/clock_arrivals_fast.txt $(LAYOUT) scripts/clock_report.tcl
	python3 scripts/clock_correlation.py $(FLOW_DIR)/reports/clock_tree_arrivals.txt $(FLOW_DIR)/reports/clock_arrivals_slow.txt

# clock cells and registers of the ECO's result against the routed block before it
CLOCK_SNAPSHOT := $(FLOW_DIR)/reports/clock_snapshot_routed.txt
clock-network: $(FLOW_DIR)/13_eco.odb
	@$(FLOW_ENV) CLOCK_STAGE=12_detailed_route CLOCK_SNAPSHOT=$(CLOCK_SNAPSHOT) $(LAYOUT) scripts/clock_network_check.tcl \
	    > $(FLOW_DIR)/reports/clock_network_routed.log 2>&1 || { tail -5 $(FLOW_DIR)/reports/clock_network_routed.log; exit 1; }
	@$(FLOW_ENV) CLOCK_STAGE=13_eco CLOCK_SNAPSHOT=$(CLOCK_SNAPSHOT) CLOCK_COMPARE=1 $(LAYOUT) scripts/clock_network_check.tcl \
	    > $(FLOW_DIR)/reports/clock_network.log 2>&1; status=$$?; grep -E "^(PASS|FAIL) clock_network" $(FLOW_DIR)/reports/clock_network.log; \
	    [ $$status -eq 0 ] && grep -q "^PASS clock_network" $(FLOW_DIR)/reports/clock_network.log

# each case edits the ECO's result, and the comparison must fail on it
CLOCK_NETWORK_CASES := $(sort $(wildcard tests/cases/clock_network/*.tcl))
clock-network-bad-inputs: clock-network
	@for case in $(CLOCK_NETWORK_CASES); do \
	    says=$$(sed -n 's/^# says: //p' $$case); log=$(FLOW_DIR)/cases/clock_network_$$(basename $$case .tcl).log; \
	    mkdir -p $(FLOW_DIR)/cases; \
	    $(FLOW_ENV) CLOCK_STAGE=13_eco CLOCK_SNAPSHOT=$(CLOCK_SNAPSHOT) CLOCK_COMPARE=1 CHECK_CASE=$$case $(LAYOUT) \
	        scripts/clock_network_check.tcl > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL clock_network:" $$log && grep -qF -- "$$says" $$log; then \
	        echo "$$case: $$(grep -m1 '^clock network: .*changed' $$log)"; \
	    else \
	        echo "$$case: clock_network did not fail as it should (exit $$status, see $$log)"; exit 1; \
	    fi; \
	done

# sign-off from a clean checkout: every stage to the GDS, then the whole run in the background;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
# The whole run takes about 30 minutes, with the stricter antenna deck beside it on four more threads. The own
# measurements, views with their read-back, clock report and the final netlist's equivalence proof follow it,
# and a failure of any of them fails the target once all have run.
signoff: $(FINAL).gds $(FINAL).png $(FINAL)_clock.png
	@status=0; \
	$(MAKE) --no-print-directory antenna-strict > $(BUILD)/antenna_strict.log 2>&1 & antenna=$$!; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -2 $(BUILD)/signoff.log; \
	wait $$antenna || status=1; \
	grep -E "^(PASS|FAIL) antenna_strict:" $(BUILD)/antenna_strict.log || { tail -5 $(BUILD)/antenna_strict.log; status=1; }; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory views views-check clock-report clock-network equivalence-final || status=1; \
	exit $$status

# timing and limits alone, between layouts, in a folder of its own
signoff-quick: $(FINAL).gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out $(BUILD)/signoff_quick -j $(THREADS)

# the kit's extra DRC rules on the final GDS, from a copy of the configuration with them turned on; over an
# hour on one core for most of it, so it stays out of make signoff
DRC_EXTRA_DIR := $(BUILD)/drc_extra
.PHONY: drc-extra
drc-extra: $(FINAL).gds
	@mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_DIR)/$(TOP).toml
	@grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/$(TOP).toml
	$(SIGNOFF) run $(DRC_EXTRA_DIR)/$(TOP).toml --only drc --out $(DRC_EXTRA_DIR)/out -j 4

# checks
flow-ci: $(PLACED).odb
	$(FLOW_ENV) $(LAYOUT) flow/ci_checks.tcl
	$(FLOW_ENV) FLOW_SDC=$(SDC_SHIFT) $(LAYOUT) flow/ci_checks.tcl

check-floorplan: $(PLACED).odb
	$(FLOW_ENV) $(LAYOUT) scripts/check_floorplan.tcl

early: $(PLACED).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED).def

# Each case feeds a check a deliberately bad design or constraint, and that check must fail on it.
CASES := $(sort $(wildcard tests/cases/layout/*.tcl))
check-bad-inputs: $(PLACED).odb
	@for case in $(CASES); do \
	    script=$$(sed -n 's/^# script: //p' $$case); check=$$(sed -n 's/^# fails: //p' $$case); \
	    says=$$(sed -n 's/^# says: //p' $$case); sdc=$$(sed -n 's/^# sdc: //p' $$case); \
	    log=$(FLOW_DIR)/cases/$$(basename $$case .tcl).log; mkdir -p $(FLOW_DIR)/cases; \
	    $(FLOW_ENV) FLOW_SDC=$${sdc:-$(SDC_FUNC)} CHECK_CASE=$$case $(LAYOUT) $$script > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL $$check:" $$log && grep -qF "$$says" $$log; then \
	        echo "$$case: $$check fails as it should"; \
	    else \
	        echo "$$case: $$check did not fail (exit $$status, see $$log)"; exit 1; \
	    fi; \
	done

# equivalence of the placed netlist with the RTL
EQ_DIR := $(BUILD)/equivalence
equivalence: $(PLACED).v
	$(call EQUIVALENCE,$(PLACED).v,$(EQ_DIR),$(SYNTH_DIR))

# equivalence of the final netlist with the RTL, after the tree, repairs, scan stitching and the ECO
EQ_FINAL_DIR := $(BUILD)/equivalence_final
equivalence-final: $(FINAL).v
	$(call EQUIVALENCE,$(FINAL).v,$(EQ_FINAL_DIR),$(SYNTH_DIR))

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(KEYS) $(EQ_DIR) $(EQ_FINAL_DIR)

# continuous integration
# The model tests, the bench with its coverage and mutants, and the flow through placement with the checks that hold
# the placed design to its constraints, floorplan and scan targets.
FUNCTION_OUT := $(BUILD)/signoff/function
UNIT_TESTS = bash tools/unit_tests.sh all
.PHONY: ci model-test unit bench-probe function
ci: model-test unit function flow-ci check-floorplan check-bad-inputs equivalence early antenna-strict-bad-input

model-test:
	python3 -m pytest -q tests/model

# unit benches of the lane, the parser and the top, and the testbench under the clock gate probe,
# in both simulators
unit:
	$(UNIT_TESTS)

# the testbench under the clock gate probe alone, from zeros and from random start states
bench-probe:
	bash tools/unit_tests.sh probe

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT)

include scripts/measure.mk
include flow/metal_eco.mk

# views of the block for the SoC
# Each mode and corner is timed in a session of its own, with that corner's parasitics: maximum RC at the
# slow corner, minimum at the fast one.
BLOCK_VIEWS := $(BUILD)/views/$(TOP)
VIEWS_WORK := $(BUILD)/views_work
VIEWS_SESSIONS := func_slow func_fast shift_slow
VIEWS_THREADS ?= 4
VIEWS_RUN ?= unnamed
views: $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).gds $(FINAL)_max.spef $(MEMORY_LIBS)
	@rm -rf $(BLOCK_VIEWS) $(VIEWS_WORK) && mkdir -p $(BLOCK_VIEWS) $(VIEWS_WORK)
	@$(FLOW_ENV) EXTRACT_DEF=$(FINAL).def EXTRACT_SPEF=$(BLOCK_VIEWS)/$(TOP).spef $(LAYOUT_QUERY) flow/views_extract.tcl \
	    > $(VIEWS_WORK)/extract.log 2>&1 || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }
	@rm $(BLOCK_VIEWS)/$(TOP).spef
	@grep "^views:" $(VIEWS_WORK)/extract.log
	@for session in $(VIEWS_SESSIONS); do \
	    $(FLOW_ENV) VIEWS_DIR=$(BLOCK_VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_MODE=$${session%_*} VIEWS_CORNER=$${session#*_} \
	        VIEWS_THREADS=$(VIEWS_THREADS) $(LAYOUT) flow/views.tcl > $(VIEWS_WORK)/$$session.log 2>&1 \
	        || { tail -20 $(VIEWS_WORK)/$$session.log; exit 1; }; \
	    grep "^views:" $(VIEWS_WORK)/$$session.log; \
	done
	cp $(FINAL).gds $(BLOCK_VIEWS)/$(TOP).gds
	cp $(FINAL).v $(BLOCK_VIEWS)/$(TOP).v
	@$(MAKE) --no-print-directory views-power
	@ls $(BLOCK_VIEWS)

# pin table of the integration notes, from the LEF abstract that make views writes
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py $(BLOCK_VIEWS)/$(TOP).lef doc/pin_table.rst

# tables of the spare cells for the integration notes, and the map of the spare and decap cells, from the final DEF
SPARE_RUN ?= unnamed
.PHONY: spare-table spare-picture
spare-table: $(FINAL).def
	python3 scripts/spare_table.py $(FINAL).def "$(SPARE_RUN)" doc/spare_cells.rst

spare-picture: $(FINAL).def
	python3 scripts/cell_map.py $(FINAL).def $(FINAL)_spares.png spare_ $(addprefix $(KIT_VIEWS)/lef/,sg13g2_stdcell.lef \
	    RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

# size and pins of the release that the SoC floorplan holds, which make views-check holds later LEF abstracts to
# The reference is renewed only from the LEF of a release that the floorplan takes, named in PIN_REFERENCE_RELEASE,
# because a reference written from any other LEF would let its moved pins pass.
PIN_REFERENCE ?= doc/pin_reference.txt
PIN_REFERENCE_RELEASE ?= release 1.1, commit 609661f
.PHONY: pin-reference
pin-reference:
	python3 scripts/pin_reference.py $(BLOCK_VIEWS)/$(TOP).lef $(PIN_REFERENCE) "$(PIN_REFERENCE_RELEASE)"

# metal cover by layer over the outline, for the fill section of the integration notes
.PHONY: metal-density
metal-density: $(FINAL).gds
	$(or $(PYTHON_EXE),python3) scripts/metal_density.py $(FINAL).gds $(FINAL).def $(TOP)

# power figures of the views, from the activity of the power ratios: dynamic power at the typical corner,
# leakage at the slow one
VIEWS_POWER_ENV = MEASURE_DEF=$(MEASURE_DEF) MEASURE_LEFS="$(KIT_LEFS)" MEASURE_SDC=$(SDC_FUNC) \
    MEASURE_RC=$(KIT_VIEWS)/setRC.tcl MEASURE_VCD_WORKLOAD=$(MEASURE_VCD_WORKLOAD) \
    MEASURE_VCD_IDLE=$(MEASURE_VCD_IDLE) MEASURE_VCD_QUARTER=$(MEASURE_VCD_QUARTER)
views-power: $(MEASURE_VCD_WORKLOAD) $(MEASURE_VCD_IDLE) $(MEASURE_VCD_QUARTER) $(TYPICAL_LIBS) $(CORNER_LIBS_slow)
	@$(call need,views_power,$(MEASURE_DEF) $(MEASURE_SPEF) $(FINAL)_max.spef)
	@mkdir -p $(BLOCK_VIEWS) $(VIEWS_WORK)
	@$(VIEWS_POWER_ENV) MEASURE_LIBS="$(TYPICAL_LIBS)" MEASURE_SPEF=$(MEASURE_SPEF) \
	    VIEWS_POWER_FIGURES=$(VIEWS_WORK)/power_typical.tsv \
	    $(LAYOUT_QUERY) scripts/views_power.tcl > $(VIEWS_WORK)/power_typical.log 2>&1; \
	    $(call verdict,views_power,$(VIEWS_WORK)/power_typical.log)
	@$(VIEWS_POWER_ENV) MEASURE_LIBS="$(CORNER_LIBS_slow)" MEASURE_SPEF=$(FINAL)_max.spef \
	    VIEWS_POWER_FIGURES=$(VIEWS_WORK)/power_slow.tsv \
	    $(LAYOUT_QUERY) scripts/views_power.tcl > $(VIEWS_WORK)/power_slow.log 2>&1; \
	    $(call verdict,views_power,$(VIEWS_WORK)/power_slow.log)
	@python3 scripts/views_power.py $(VIEWS_WORK)/power_typical.tsv $(VIEWS_WORK)/power_slow.tsv \
	    $(BLOCK_VIEWS)/$(TOP)_power.rst "$(VIEWS_RUN)" $(MEASURE_DEF) $(MEASURE_SPEF) $(MEASURE_NETLIST) \
	    $(dir $(MEASURE_VCD_WORKLOAD))

# read-back of the views in fresh sessions, from the views, the kit and the layout's DEF alone
VIEWS_CHECK_DIR := $(BUILD)/views_check
VIEWS_SIGNOFF ?= $(firstword $(wildcard $(BUILD)/signoff/$(TOP)/report.json) runs/signoff.csv)
VIEWS_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_KIT_slow := $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach memory,$(VIEWS_MEMORIES),$(KIT_VIEWS)/lib/$(memory)_slow_1p08V_125C.lib)
VIEWS_KIT_fast := $(KIT_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach memory,$(VIEWS_MEMORIES),$(KIT_VIEWS)/lib/$(memory)_fast_1p32V_m55C.lib)
# $(1) views folder, $(2) work folder
VIEWS_CHECK = python3 scripts/views_check.py --views $(1) --work $(2) --top $(TOP) --layout-def $(FINAL).def \
    --map $(KIT_VIEWS)/sg13g2.map --interface doc/interface.rst --signoff $(VIEWS_SIGNOFF) \
    --timer "$(NETLIST_QUERY)" --script scripts/views_timing.tcl --kit-slow "$(VIEWS_KIT_slow)" --kit-fast "$(VIEWS_KIT_fast)" \
    --pin-reference $(PIN_REFERENCE)

views-check:
	@rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	@$(call VIEWS_CHECK,$(BLOCK_VIEWS),$(VIEWS_CHECK_DIR)) > $(VIEWS_CHECK_DIR)/views_check.log 2>&1; \
	    status=$$?; grep -E "^(DIFFERS|PASS|FAIL|[0-9]+ items)|arcs agree|latency" $(VIEWS_CHECK_DIR)/views_check.log; \
	    grep -q "^PASS views_check:" $(VIEWS_CHECK_DIR)/views_check.log && [ $$status -eq 0 ] \
	    || { grep -q "^FAIL views_check:" $(VIEWS_CHECK_DIR)/views_check.log || tail -5 $(VIEWS_CHECK_DIR)/views_check.log; exit 1; }

# Each case makes a bad copy of one view beside links to the good ones; the check must fail on it and say why.
VIEWS_CASES := $(sort $(wildcard tests/cases/views/*.sh))
views-bad-inputs:
	@for case in $(VIEWS_CASES); do \
	    says=$$(sed -n 's/^# says: //p' $$case); work=$(VIEWS_CHECK_DIR)_cases/$$(basename $$case .sh); \
	    rm -rf $$work && mkdir -p $$work/views && for view in $(BLOCK_VIEWS)/*; do ln -s $$(realpath $$view) $$work/views/; done; \
	    bash $$case $(BLOCK_VIEWS) $$work/views $(TOP) > $$work/case.log 2>&1 || { echo "$$case: cannot make the bad view"; cat $$work/case.log; exit 1; }; \
	    $(call VIEWS_CHECK,$$work/views,$$work/check) > $$work/views_check.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL views_check:" $$work/views_check.log && grep -qF -- "$$says" $$work/views_check.log; then \
	        echo "$$case: $$(grep -m1 -F -- "$$says" $$work/views_check.log)"; \
	    else \
	        echo "$$case: views_check did not fail as it should (exit $$status, see $$work/views_check.log)"; exit 1; \
	    fi; \
	done

# the kit's antenna deck, made stricter in a run-time copy: a diode counts only where it joins the net at or
# below the layer whose ratio is taken, and no ratio is waived for a diode elsewhere on the net; on the final
# GDS, in a run of its own (about 20 minutes on four threads)
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(FINAL).gds
ANTENNA_TOP ?= $(TOP)
ANTENNA_DIR ?= $(BUILD)/antenna_strict
KEY_antenna_strict := $(ANTENNA_TOP) threads=4
$(KEYS)/antenna_strict.key: $(ANTENNA_GDS) $(KIT_DECKS)/antenna.drc $(KIT_DECKS)/sg13g2_tech_default.json

$(ANTENNA_DIR)/antenna.lyrdb: $(KEYS)/antenna_strict.key
	@rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|  script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@for edit in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$(KIT_DECKS)'"; do \
	    grep -qF "$$edit" $(ANTENNA_DIR)/strict.drc || { echo "FAIL antenna_strict: the deck copy lacks: $$edit"; exit 1; }; done
	@! grep -qF 'area(d) > 0.16 ? 1 : 0' $(ANTENNA_DIR)/strict.drc || { echo "FAIL antenna_strict: the diode flag is still set"; exit 1; }
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) -rd threads=4 \
	    -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb.new > $(ANTENNA_DIR)/antenna.log 2>&1 \
	    || { tail -20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	mv $(ANTENNA_DIR)/antenna.lyrdb.new $@

.PHONY: antenna-strict antenna-strict-bad-input
antenna-strict: $(ANTENNA_DIR)/antenna.lyrdb
	python3 scripts/antenna_report.py $< $(ANTENNA_TOP) $(ANTENNA_GDS)

# the same deck and verdict on a gate joined to a Metal1 plate alone, which must fail
ANTENNA_CASE := $(BUILD)/antenna_case
antenna-strict-bad-input:
	@rm -rf $(ANTENNA_CASE) && mkdir -p $(ANTENNA_CASE)
	$(or $(PYTHON_EXE),python3) tests/cases/antenna/gate_plate.py $(ANTENNA_CASE)/gate_plate.gds
	@$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_CASE)/gate_plate.gds ANTENNA_TOP=gate_plate \
	    ANTENNA_DIR=$(ANTENNA_CASE)/out KEYS=$(ANTENNA_CASE)/keys > $(ANTENNA_CASE)/make.log 2>&1; \
	    status=$$?; grep "^FAIL antenna_strict:" $(ANTENNA_CASE)/make.log; \
	    [ $$status -ne 0 ] && grep -q "^FAIL antenna_strict: .*Ant.b_Metal1" $(ANTENNA_CASE)/make.log \
	    || { echo "antenna_strict did not fail on the gate with a plate (exit $$status, see $(ANTENNA_CASE)/make.log)"; exit 1; }
