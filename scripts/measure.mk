# inputs
# The measurements read the final stage and its SPEF. On the placed stage, with
# MEASURE_STAGE=$(FLOW_DIR)/6_placed and an empty MEASURE_SPEF, the power is an estimate from placement.
# No layout file is a prerequisite, so that a measurement never starts the flow; a missing one fails
# the measurement.
MEASURE_STAGE ?= $(FINAL)
MEASURE_NETLIST ?= $(MEASURE_STAGE).v
MEASURE_DEF ?= $(MEASURE_STAGE).def
MEASURE_SPEF ?= $(MEASURE_STAGE).spef
MEASURE_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
MEASURE_DIR ?= $(BUILD)/measure
MEASURE_LOGS ?= $(MEASURE_DIR)/logs
POWER_SOURCES ?= signoff/power_sources.toml
MEASURE_SDC ?= $(SDC_FUNC)

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v)
KIT_LEFS := $(addprefix $(KIT_VIEWS)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
    RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
TYPICAL_LIBS := $(KIT_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(filter %_typ_1p20V_25C.lib,$(MEMORY_LIBS))
BENCH_FILES := tb/fbd_tb_pkg.sv tb/fbd_axi_memory.sv tb/pierrot_fbd_tb.sv
MEASURE_CHECKS := gated-share scan-shift xprop ir-sources power-ratio power-breakdown reset-timing reset-xinject crosstalk \
    grid-em lane-proof cell-area

.PHONY: measure measure-bad-inputs $(MEASURE_CHECKS)

# $(1) check, $(2) files it reads
define need
for file in $(2); do [ -r $$file ] || { echo "FAIL $(1): cannot read $$file"; exit 1; }; done
endef

# The tool's status is taken first. A check passes on its own PASS line and a clean exit only.
# $(1) check, $(2) log
TOOL_BANNER := ^(\[INFO |OpenROAD [0-9]|Features included|This program is licensed|Components of this program)
define verdict
status=$$?; grep -v -E '$(TOOL_BANNER)' $(2); \
    grep -q -E "^(PASS|FAIL) $(1):" $(2) || echo "FAIL $(1): no verdict, see $(2)"; \
    [ $$status -eq 0 ] && grep -q "^PASS $(1):" $(2)
endef

# clock gates
gated-share: $(TYPICAL_LIBS)
	@mkdir -p $(MEASURE_LOGS)
	@MEASURE_NETLIST=$(MEASURE_NETLIST) MEASURE_TOP=$(TOP) MEASURE_LIBS="$(TYPICAL_LIBS)" \
	    $(NETLIST_QUERY) scripts/gated_share.tcl > $(MEASURE_LOGS)/gated_share.log 2>&1; \
	    $(call verdict,gated_share,$(MEASURE_LOGS)/gated_share.log)

# standard-cell area, spares, decap cells and fill apart, against release 1.1's
CELL_AREA_LIMIT := 799376
CELL_AREA_SPARE_PREFIX ?= spare_
cell-area:
	@$(call need,cell_area,$(MEASURE_DEF) $(MEASURE_NETLIST))
	@mkdir -p $(MEASURE_LOGS)
	@python3 scripts/cell_classes.py $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(MEASURE_DEF) $(MEASURE_NETLIST) \
	    --spare-prefix $(CELL_AREA_SPARE_PREFIX) --limit $(CELL_AREA_LIMIT) > $(MEASURE_LOGS)/cell_area.log 2>&1; \
	    $(call verdict,cell_area,$(MEASURE_LOGS)/cell_area.log)

# scan shift through every chain, at the lengths that stitching recorded
scan-shift:
	@$(call need,scan_shift,$(MEASURE_NETLIST) $(MEASURE_CHAINS))
	@mkdir -p $(MEASURE_LOGS)
	@lengths=$$(awk 'NF != 2 || $$1 !~ /^[0-9]+$$/ { print "unparsed"; exit } { n[$$1]++ } \
	        END { for (c in n) printf "+length%d=%d ", c, n[c] }' $(MEASURE_CHAINS)); \
	    case "$$lengths" in *unparsed*|"") echo "FAIL scan_shift: cannot read the chains of $(MEASURE_CHAINS)"; exit 1;; esac; \
	    $(SIMULATION) $(KIT_MODELS) $(MEASURE_NETLIST) scripts/scan_shift.sv --top scan_shift $$lengths \
	        +design=$(MEASURE_NETLIST) \
	        > $(MEASURE_LOGS)/scan_shift.log 2>&1; \
	    $(call verdict,scan_shift,$(MEASURE_LOGS)/scan_shift.log)

# outputs after reset, from an unknown state, on the netlist and on the RTL
xprop:
	@$(call need,xprop,$(MEASURE_NETLIST) $(RTL_FILES))
	@mkdir -p $(MEASURE_LOGS)
	@$(SIMULATION) $(KIT_MODELS) $(MEASURE_NETLIST) scripts/xprop.sv --top xprop +design=$(MEASURE_NETLIST) \
	    > $(MEASURE_LOGS)/xprop_netlist.log 2>&1; \
	    $(call verdict,xprop,$(MEASURE_LOGS)/xprop_netlist.log)
	@$(SIMULATION) $(KIT_MODELS) $(RTL_FILES) scripts/xprop.sv --top xprop +design=RTL \
	    > $(MEASURE_LOGS)/xprop_rtl.log 2>&1; \
	    $(call verdict,xprop,$(MEASURE_LOGS)/xprop_rtl.log)

# feed points of the static IR check
ir-sources:
	@$(call need,ir_sources,$(MEASURE_DEF))
	@mkdir -p $(MEASURE_LOGS)
	@MEASURE_DEF=$(MEASURE_DEF) MEASURE_LEFS="$(KIT_LEFS)" MEASURE_SOURCES=$(POWER_SOURCES) \
	    $(LAYOUT_QUERY) scripts/ir_sources.tcl > $(MEASURE_LOGS)/ir_sources.log 2>&1; \
	    $(call verdict,ir_sources,$(MEASURE_LOGS)/ir_sources.log)

# reset through the clear pins to the output ports and to every register, memory and clock gate input,
# slow corner for setup and fast for hold, each in a session of its own
# Each corner reads the SPEF with sign-off's capacitance scale for it, 1.12 at the slow corner and 0.88 at
# the fast one; an empty MEASURE_SPEF times the placed stage's estimate at both.
CORNER_LIBS_slow := $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(MEMORY_LIBS))
CORNER_LIBS_fast := $(KIT_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(MEMORY_LIBS))
MEASURE_SPEF_slow ?= $(if $(MEASURE_SPEF),$(MEASURE_STAGE)_max.spef)
MEASURE_SPEF_fast ?= $(if $(MEASURE_SPEF),$(MEASURE_STAGE)_min.spef)
CAP_SCALE_slow := 1.12
CAP_SCALE_fast := 0.88
RESET_REASONS ?= scripts/reset_reasons.txt
reset-timing: $(CORNER_LIBS_slow) $(CORNER_LIBS_fast)
	@mkdir -p $(MEASURE_LOGS)
	@failed=0; \
	for corner in slow fast; do \
	    libs="$(CORNER_LIBS_slow)"; spef="$(MEASURE_SPEF_slow)"; scale=$(CAP_SCALE_slow); \
	    [ $$corner = fast ] && { libs="$(CORNER_LIBS_fast)"; spef="$(MEASURE_SPEF_fast)"; scale=$(CAP_SCALE_fast); }; \
	    MEASURE_DEF=$(MEASURE_DEF) MEASURE_SPEF="$$spef" MEASURE_CAP_SCALE=$$scale MEASURE_LEFS="$(KIT_LEFS)" \
	        MEASURE_LIBS="$$libs" MEASURE_SDC=$(MEASURE_SDC) MEASURE_RC=$(KIT_VIEWS)/setRC.tcl MEASURE_CORNER=$$corner \
	        MEASURE_REASONS=$(RESET_REASONS) MEASURE_SPEC=doc/spec.rst MEASURE_ENDPOINTS=$(MEASURE_LOGS)/reset_endpoints_$$corner.txt \
	        $(LAYOUT_QUERY) scripts/reset_timing.tcl > $(MEASURE_LOGS)/reset_timing_$$corner.log 2>&1; \
	    $(call verdict,reset_timing,$(MEASURE_LOGS)/reset_timing_$$corner.log) || failed=1; \
	done; \
	exit $$failed

# X in the lanes' data registers at edge E1 + 2 of a reset in mid-frame, then a new frame, on the final
# netlist and on the RTL
# The registers are the endpoints of the reset timing check's groups at the slow corner, so that check
# runs first. RESET_XINJECT_EDIT names a sed script that is applied to a copy of the RTL, which then
# runs alone; the edit must change exactly one line.
RESET_ENDPOINTS ?= $(MEASURE_DIR)/logs/reset_endpoints_slow.txt
XINJECT_GROUPS ?= u_lane\[[0-9]+\] uncleared
XINJECT_REASONS ?= scripts/xinject_reasons.txt
RESET_XINJECT_EDIT ?=
XINJECT_DIR = $(MEASURE_LOGS)/xinject
XINJECT_BENCH := tb/fbd_tb_pkg.sv tb/fbd_axi_memory.sv scripts/reset_xinject.sv
reset-xinject:
	@$(call need,reset_xinject,$(RESET_ENDPOINTS) $(MEASURE_NETLIST) $(RTL_FILES) $(XINJECT_REASONS) $(RESET_XINJECT_EDIT))
	@rm -rf $(XINJECT_DIR) && mkdir -p $(XINJECT_DIR)/netlist $(XINJECT_DIR)/rtl $(XINJECT_DIR)/rtl_copy
	@python3 scripts/xinject_lists.py $(RESET_ENDPOINTS) $(MEASURE_NETLIST) '$(XINJECT_GROUPS)' $(XINJECT_REASONS) $(XINJECT_DIR)
	@failed=0; rtl="$(RTL_FILES)"; \
	if [ -z "$(RESET_XINJECT_EDIT)" ]; then \
	    $(SIMULATION) +incdir+$(XINJECT_DIR)/netlist $(KIT_MODELS) $(MEASURE_NETLIST) $(XINJECT_BENCH) --top reset_xinject \
	        > $(MEASURE_LOGS)/reset_xinject_netlist.log 2>&1; \
	    $(call verdict,reset_xinject,$(MEASURE_LOGS)/reset_xinject_netlist.log) || failed=1; \
	else \
	    rtl=""; changed=0; \
	    for file in $(RTL_FILES); do \
	        copy=$(XINJECT_DIR)/rtl_copy/$$(basename $$file); \
	        sed -f $(RESET_XINJECT_EDIT) $$file > $$copy; \
	        changed=$$((changed + $$(diff $$file $$copy | grep -c '^<'))); \
	        rtl="$$rtl $$copy"; \
	    done; \
	    [ $$changed -eq 1 ] || { echo "FAIL reset_xinject: $(RESET_XINJECT_EDIT) changes $$changed lines of the RTL, not one"; exit 1; }; \
	    echo "reset_xinject: the RTL copy alone, with $(RESET_XINJECT_EDIT):"; \
	    diff -r rtl $(XINJECT_DIR)/rtl_copy | grep '^[<>]'; \
	fi; \
	$(SIMULATION) +incdir+$(XINJECT_DIR)/rtl $(KIT_MODELS) $$rtl $(XINJECT_BENCH) --top reset_xinject \
	    > $(MEASURE_LOGS)/reset_xinject_rtl.log 2>&1; \
	$(call verdict,reset_xinject,$(MEASURE_LOGS)/reset_xinject_rtl.log) || failed=1; \
	exit $$failed

# power ratios
# Each run of the bench simulates the netlist and dumps the cells' pins over its window only.
MEASURE_VCD_WORKLOAD ?= $(MEASURE_DIR)/power/workload.vcd
MEASURE_VCD_IDLE ?= $(MEASURE_DIR)/power/idle.vcd
MEASURE_VCD_QUARTER ?= $(MEASURE_DIR)/power/quarter.vcd

$(MEASURE_DIR)/power/%.vcd: FORCE
	@$(call need,power_ratio,$(MEASURE_NETLIST))
	@mkdir -p $(@D)
	@$(SIMULATION) $(KIT_MODELS) $(MEASURE_NETLIST) $(BENCH_FILES) scripts/power_bench.sv --top power_bench \
	    +test=$* +seed=1 +dump=$(@D)/$*.full.vcd +window=$(@D)/$*.window > $(@D)/$*.log 2>&1; \
	    python3 scripts/vcd_window.py $(@D)/$*.log $(@D)/$*.window $(@D)/$*.full.vcd $@
	@rm -f $(@D)/$*.full.vcd

power-ratio: $(MEASURE_VCD_WORKLOAD) $(MEASURE_VCD_IDLE) $(MEASURE_VCD_QUARTER) $(TYPICAL_LIBS)
	@$(call need,power_ratio,$(MEASURE_DEF) $(MEASURE_SPEF))
	@mkdir -p $(MEASURE_LOGS)
	@MEASURE_DEF=$(MEASURE_DEF) MEASURE_SPEF="$(MEASURE_SPEF)" MEASURE_LEFS="$(KIT_LEFS)" MEASURE_LIBS="$(TYPICAL_LIBS)" \
	    MEASURE_SDC=$(SDC_FUNC) MEASURE_RC=$(KIT_VIEWS)/setRC.tcl MEASURE_SCRATCH=$(MEASURE_LOGS)/power \
	    MEASURE_VCD_WORKLOAD=$(MEASURE_VCD_WORKLOAD) MEASURE_VCD_IDLE=$(MEASURE_VCD_IDLE) \
	    MEASURE_VCD_QUARTER=$(MEASURE_VCD_QUARTER) \
	    $(LAYOUT_QUERY) scripts/power_ratio.tcl > $(MEASURE_LOGS)/power_ratio.log 2>&1; \
	    $(call verdict,power_ratio,$(MEASURE_LOGS)/power_ratio.log)

# power of the workload run by class and by unit, and the memories' accesses against the least that the data
# flow needs; the table goes to $(BREAKDOWN_TABLE), and BREAKDOWN_BEFORE names the cells table of an earlier
# run to set beside it
BREAKDOWN_DIR = $(MEASURE_LOGS)/breakdown
BREAKDOWN_RUN ?= unnamed
BREAKDOWN_TABLE ?= $(BREAKDOWN_DIR)/power_breakdown.rst
BREAKDOWN_BEFORE ?=
BREAKDOWN_BEFORE_RUN ?= before
power-breakdown: $(MEASURE_VCD_WORKLOAD) $(TYPICAL_LIBS)
	@$(call need,power_breakdown,$(MEASURE_DEF) $(MEASURE_SPEF) $(MEASURE_NETLIST) $(BREAKDOWN_BEFORE))
	@mkdir -p $(BREAKDOWN_DIR)
	@MEASURE_DEF=$(MEASURE_DEF) MEASURE_SPEF="$(MEASURE_SPEF)" MEASURE_LEFS="$(KIT_LEFS)" MEASURE_LIBS="$(TYPICAL_LIBS)" \
	    MEASURE_SDC=$(SDC_FUNC) MEASURE_RC=$(KIT_VIEWS)/setRC.tcl MEASURE_VCD_WORKLOAD=$(MEASURE_VCD_WORKLOAD) \
	    MEASURE_BREAKDOWN=$(BREAKDOWN_DIR)/cells.tsv \
	    $(LAYOUT_QUERY) scripts/power_breakdown.tcl > $(MEASURE_LOGS)/power_breakdown.log 2>&1; \
	    $(call verdict,power_breakdown,$(MEASURE_LOGS)/power_breakdown.log)
	@python3 scripts/memory_accesses.py $(MEASURE_NETLIST) $(MEASURE_VCD_WORKLOAD) $(MEASURE_VCD_WORKLOAD:.vcd=.window) \
	    $(BREAKDOWN_DIR)/memories.tsv
	@python3 scripts/power_table.py $(BREAKDOWN_DIR)/cells.tsv $(BREAKDOWN_DIR)/memories.tsv "$(BREAKDOWN_RUN)" \
	    $(BREAKDOWN_TABLE) $(if $(BREAKDOWN_BEFORE),$(BREAKDOWN_BEFORE) "$(BREAKDOWN_BEFORE_RUN)")

measure:
	@failed=""; \
	for check in $(MEASURE_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "measurements failed:$$failed"; exit 1; fi

# Each case names the make call that feeds a check its bad input; the check must fail on it and say so.
MEASURE_CASES := $(sort $(wildcard tests/cases/measure/*))
measure-bad-inputs:
	@for case in $(MEASURE_CASES); do \
	    run=$$(sed -n 's/^.*run: \(.*\)$$/\1/p' $$case | sed 's/ *[$$]end$$//'); \
	    [ -n "$$run" ] || continue; \
	    check=$$(sed -n 's/^.*fails: \([a-z_]*\).*$$/\1/p' $$case); \
	    says=$$(sed -n 's/^.*says: \(.*\)$$/\1/p' $$case | sed 's/ *[$$]end$$//'); \
	    logs=$(MEASURE_DIR)/cases/$$(basename $$case); mkdir -p $$logs; \
	    $(MAKE) --no-print-directory $$run MEASURE_LOGS=$$logs POWER_SOURCES=$$logs/power_sources.toml \
	        > $$logs/make.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL $$check:" $$logs/make.log && grep -qF "$$says" $$logs/make.log; then \
	        echo "$$case: $$(grep -m1 "^FAIL $$check:" $$logs/make.log)"; \
	    else \
	        echo "$$case: $$check did not fail as it should (exit $$status, see $$logs/make.log)"; exit 1; \
	    fi; \
	done

# crosstalk on the reset tree and the clock tree
# The timer gives every driver's slew at each corner with that corner's SPEF. The script ranks the reset and
# clock nets by an estimate from the SPEF, then simulates the highest in ngspice: the net's extracted RC, its
# driver and receivers from the kit's transistor netlists, every aggressor ramping at its fastest slew.
CROSSTALK_SPEF_slow ?= $(MEASURE_STAGE)_max.spef
CROSSTALK_SPEF_fast ?= $(MEASURE_STAGE)_min.spef
CROSSTALK_WORK ?= $(MEASURE_LOGS)/crosstalk
CROSSTALK_LIMIT := 0.2
CROSSTALK_RESET_NETS := 3
CROSSTALK_CLOCK_NETS := 1
CROSSTALK_NETS ?=
KIT_NGSPICE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice
KIT_CELL_NETLISTS := $(KIT_REF)/sg13g2_stdcell/spice/sg13g2_stdcell.spice
crosstalk: $(CORNER_LIBS_slow) $(CORNER_LIBS_fast)
	@$(call need,crosstalk,$(MEASURE_NETLIST) $(MEASURE_DEF) $(MEASURE_SDC) $(CROSSTALK_SPEF_slow) $(CROSSTALK_SPEF_fast) \
	    $(KIT_CELL_NETLISTS) $(KIT_NGSPICE)/.spiceinit)
	@mkdir -p $(CROSSTALK_WORK)
	@for corner in slow fast; do \
	    libs="$(CORNER_LIBS_slow)"; spef=$(CROSSTALK_SPEF_slow); scale=$(CAP_SCALE_slow); \
	    [ $$corner = fast ] && { libs="$(CORNER_LIBS_fast)"; spef=$(CROSSTALK_SPEF_fast); scale=$(CAP_SCALE_fast); }; \
	    MEASURE_NETLIST=$(MEASURE_NETLIST) MEASURE_TOP=$(TOP) MEASURE_SDC=$(MEASURE_SDC) MEASURE_SPEF=$$spef \
	        MEASURE_CAP_SCALE=$$scale MEASURE_LIBS="$$libs" MEASURE_CORNER=$$corner \
	        MEASURE_SLEWS=$(CROSSTALK_WORK)/slews_$$corner.txt \
	        $(NETLIST_QUERY) scripts/crosstalk_slews.tcl > $(MEASURE_LOGS)/crosstalk_slews_$$corner.log 2>&1; \
	    status=$$?; grep -E "^(FAIL crosstalk|crosstalk):" $(MEASURE_LOGS)/crosstalk_slews_$$corner.log; \
	    [ $$status -eq 0 ] && grep -q "^crosstalk: .* driver slews" $(MEASURE_LOGS)/crosstalk_slews_$$corner.log \
	        || { grep -q "^FAIL crosstalk:" $(MEASURE_LOGS)/crosstalk_slews_$$corner.log \
	            || echo "FAIL crosstalk: no slews at the $$corner corner, see $(MEASURE_LOGS)/crosstalk_slews_$$corner.log"; \
	            exit 1; }; \
	done
	@python3 scripts/crosstalk.py --def $(MEASURE_DEF) --lef $(KIT_VIEWS)/lef/sg13g2_tech.lef \
	    --spef-slow $(CROSSTALK_SPEF_slow) --spef-fast $(CROSSTALK_SPEF_fast) \
	    --lib-slow $(CORNER_LIBS_slow) --lib-fast $(CORNER_LIBS_fast) \
	    --slews-slow $(CROSSTALK_WORK)/slews_slow.txt --slews-fast $(CROSSTALK_WORK)/slews_fast.txt \
	    --cells $(KIT_CELL_NETLISTS) --models $(KIT_NGSPICE) --work $(CROSSTALK_WORK)/decks \
	    --limit $(CROSSTALK_LIMIT) --reset-nets $(CROSSTALK_RESET_NETS) --clock-nets $(CROSSTALK_CLOCK_NETS) \
	    $(if $(CROSSTALK_NETS),--nets $(CROSSTALK_NETS)) --jobs 4 \
	    > $(MEASURE_LOGS)/crosstalk.log 2>&1; \
	    $(call verdict,crosstalk,$(MEASURE_LOGS)/crosstalk.log)

# current density of the supply grid at the workload's power, slow corner, against the technology LEF's
# DC limits; the grid is fed at the SoC's feed points
GRID_EM_SOURCES ?= $(POWER_SOURCES)
GRID_EM_SCRATCH = $(MEASURE_LOGS)/grid_em
grid-em: $(MEASURE_VCD_WORKLOAD) $(CORNER_LIBS_slow)
	@$(call need,grid_em,$(MEASURE_DEF) $(MEASURE_SPEF_slow) $(GRID_EM_SOURCES))
	@mkdir -p $(GRID_EM_SCRATCH)
	@MEASURE_DEF=$(MEASURE_DEF) MEASURE_SPEF="$(MEASURE_SPEF_slow)" MEASURE_LEFS="$(KIT_LEFS)" \
	    MEASURE_LIBS="$(CORNER_LIBS_slow)" MEASURE_SDC=$(MEASURE_SDC) MEASURE_VCD_WORKLOAD=$(MEASURE_VCD_WORKLOAD) \
	    MEASURE_SOURCES=$(GRID_EM_SOURCES) MEASURE_SCRATCH=$(GRID_EM_SCRATCH) \
	    $(LAYOUT_QUERY) scripts/grid_em.tcl > $(MEASURE_LOGS)/grid_em.log 2>&1 \
	    && python3 scripts/grid_em.py $(KIT_VIEWS)/lef/sg13g2_tech.lef $(GRID_EM_SCRATCH) >> $(MEASURE_LOGS)/grid_em.log 2>&1; \
	    $(call verdict,grid_em,$(MEASURE_LOGS)/grid_em.log)

# bad input of grid-em: the final DEF with its densest rail narrowed, made by the case's own script
$(MEASURE_DIR)/grid_em_narrowed.def: FORCE
	@mkdir -p $(@D)
	@python3 tests/cases/measure/grid_em_narrowed_rail.py $(FINAL).def $@

# bad input of crosstalk: two nets of the final SPEF at each corner with a weak reset driver, made by the
# case's own script
$(MEASURE_DIR)/crosstalk_weak_driver_%.spef: FORCE
	@mkdir -p $(@D)
	@python3 tests/cases/measure/crosstalk_weak_driver.py $(FINAL)_$*.spef $@

# lane data registers after a reset
# Two copies of fbd_lane with the same inputs start from the reset, every register without a clear free and
# independent in each. Their write ports must agree. LANE_PROOF_EDIT names a sed script that is applied to
# a copy of the lane's RTL, and the edit must change exactly one line.
LANE_PROOF_RTL := rtl/fbd_lane.sv rtl/fbd_recon.sv rtl/fbd_hadamard4.sv rtl/fbd_clock_gate.sv
LANE_PROOF_EDIT ?=
LANE_PROOF_TIMEOUT ?= 3600
LANE_PROOF_DIR = $(MEASURE_LOGS)/lane_proof
lane-proof:
	@$(call need,lane_proof,$(LANE_PROOF_RTL) scripts/lane_proof.sv scripts/lane_proof.sby $(LANE_PROOF_EDIT))
	@rm -rf $(LANE_PROOF_DIR) && mkdir -p $(LANE_PROOF_DIR)/rtl
	@changed=0; \
	for file in $(LANE_PROOF_RTL); do \
	    copy=$(LANE_PROOF_DIR)/rtl/$$(basename $$file); \
	    if [ -n "$(LANE_PROOF_EDIT)" ]; then sed -f $(LANE_PROOF_EDIT) $$file > $$copy; else cp $$file $$copy; fi; \
	    changed=$$((changed + $$(diff $$file $$copy | grep -c '^<'))); \
	done; \
	if [ -n "$(LANE_PROOF_EDIT)" ]; then \
	    [ $$changed -eq 1 ] || { echo "FAIL lane_proof: $(LANE_PROOF_EDIT) changes $$changed lines of the RTL, not one"; exit 1; }; \
	    echo "lane_proof: the RTL copy, with $(LANE_PROOF_EDIT):"; \
	    diff -r rtl $(LANE_PROOF_DIR)/rtl | grep '^[<>]'; \
	fi
	@cp scripts/lane_proof.sv scripts/lane_proof.sby $(LANE_PROOF_DIR)/
	@cd $(LANE_PROOF_DIR) && start=$$(date +%s); \
	    timeout $(LANE_PROOF_TIMEOUT) sby -f lane_proof.sby > sby.log 2>&1; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    grep -E 'summary: |DONE' sby.log | sed 's/^SBY *[0-9:]* *//'; \
	    failed=$$(sed -n 's/^.*failed assertion \([^ ]*\) at \([^ ]*\) step \([0-9]*\).*$$/\1 (\2) at step \3/p' sby.log | head -1); \
	    if [ $$status -eq 124 ]; then echo "FAIL lane_proof: no result after $(LANE_PROOF_TIMEOUT) s"; exit 1; \
	    elif [ -n "$$failed" ]; then echo "FAIL lane_proof: counterexample, $$failed, trace in $(LANE_PROOF_DIR)"; exit 1; \
	    elif [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' sby.log; then \
	        echo "FAIL lane_proof: no proof ($$(grep -o 'DONE ([A-Z]*' sby.log | tail -1 | cut -c7-) after $$seconds s), see $(LANE_PROOF_DIR)/sby.log"; exit 1; \
	    fi; \
	    asserts=$$(grep -c 'cell .assert' lane_proof/model/design_prep.il); \
	    depth=$$(sed -n 's/^depth //p' lane_proof.sby); \
	    if [ $${asserts:-0} -lt 2 ]; then echo "FAIL lane_proof: the model holds $${asserts:-no} assertions"; exit 1; fi; \
	    echo "PASS lane_proof: $$asserts assertions proved by induction at depth $$depth for every cycle after the reset, in $$seconds s"
