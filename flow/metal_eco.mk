# metal-only ECO on a finished layout
# The base is read and never rebuilt: its database and GDS are those of a layout whose base layers are made,
# so they are no prerequisites that make could renew from the RTL. Their bytes enter the key instead.
METAL_ECO_BASE ?= $(FINAL)
METAL_ECO_DIR ?= $(BUILD)/metal_eco
METAL_ECO_THREADS ?= $(THREADS)
METAL_ECO := $(METAL_ECO_DIR)/15_metal_eco
ECO_CHANGE ?=
base_file = $(or $(wildcard $(1)),$(error metal eco: no base file $(1)))

.PHONY: metal-eco metal-eco-change metal-eco-bad-inputs base-layers-check base-layers-bad-inputs

KEY_metal_eco = threads=$(METAL_ECO_THREADS) $(shell sha256sum < $(call base_file,$(METAL_ECO_BASE).odb))
$(KEYS)/metal_eco.key: $(ECO_CHANGE) flow/metal_eco.tcl $(ROUTE_COMMON) $(SDC_MODES) $(MEMORY_LIBS)

$(METAL_ECO).odb: $(KEYS)/metal_eco.key
	@test -n "$(ECO_CHANGE)" || { echo "metal eco: give the change as ECO_CHANGE=FILE"; exit 1; }
	@mkdir -p $(METAL_ECO_DIR)
	$(FLOW_ENV) METAL_ECO_BASE=$(METAL_ECO_BASE).odb METAL_ECO_DIR=$(METAL_ECO_DIR) METAL_ECO_CHANGE=$(ECO_CHANGE) \
	    METAL_ECO_THREADS=$(METAL_ECO_THREADS) $(LAYOUT) flow/metal_eco.tcl > $(METAL_ECO).log 2>&1 \
	    || { grep -E "^(metal eco|FAIL)" $(METAL_ECO).log | tail -20; tail -5 $(METAL_ECO).log; exit 1; }
	@grep -E "^(metal eco: (add|free|[0-9]+ router|func_|shift_)|PASS)" $(METAL_ECO).log

$(METAL_ECO).def $(METAL_ECO).v $(METAL_ECO).spef $(METAL_ECO)_max.spef $(METAL_ECO)_min.spef: $(METAL_ECO).odb ;

$(KEYS)/metal_eco_gds.key: $(METAL_ECO).def flow/gds_merge.py $(addprefix $(KIT_COPY)/,$(KIT_FILES))

$(METAL_ECO).gds: $(KEYS)/metal_eco_gds.key
	$(call MERGE_GDS,$(METAL_ECO).def,$@,$(METAL_ECO_DIR)/gds.log)

metal-eco: $(METAL_ECO).gds

# the change from a copy of the base's final netlist edited by hand
ECO_NETLIST ?=
metal-eco-change:
	@test -n "$(ECO_NETLIST)" -a -n "$(ECO_CHANGE)" || { echo "metal eco: give ECO_NETLIST=FILE and ECO_CHANGE=FILE"; exit 1; }
	python3 scripts/netlist_change.py $(call base_file,$(METAL_ECO_BASE).v) $(ECO_NETLIST) > $(ECO_CHANGE)

# base layers: every layer under Metal1 of the changed GDS against the base's, by XOR
BASE_LAYERS_GDS ?= $(METAL_ECO).gds
BASE_LAYERS = $(GDS_MERGE) scripts/base_layers.py --map $(KIT_VIEWS)/sg13g2.map --layers $(KIT_VIEWS)/sg13g2.lyp \
    --top $(TOP) --threads 4

base-layers-check: $(BASE_LAYERS_GDS)
	$(BASE_LAYERS) $(call base_file,$(METAL_ECO_BASE).gds) $(BASE_LAYERS_GDS) > $(METAL_ECO_DIR)/base_layers.log 2>&1; \
	    status=$$?; grep -vE "^base_layers: (compared|left out)" $(METAL_ECO_DIR)/base_layers.log; exit $$status

# A copy of the base with one cell moved and one added must fail; the base against itself must pass.
BASE_LAYERS_CASE := $(METAL_ECO_DIR)/base_layers_case
base-layers-bad-inputs:
	@rm -rf $(BASE_LAYERS_CASE) && mkdir -p $(BASE_LAYERS_CASE)
	$(GDS_MERGE) tests/cases/base_layers/cell_moved_added.py $(call base_file,$(METAL_ECO_BASE).gds) $(TOP) \
	    $(BASE_LAYERS_CASE)/cell_moved_added.gds > $(BASE_LAYERS_CASE)/case.log 2>&1 || { cat $(BASE_LAYERS_CASE)/case.log; exit 1; }
	@cat $(BASE_LAYERS_CASE)/case.log
	@$(BASE_LAYERS) $(METAL_ECO_BASE).gds $(BASE_LAYERS_CASE)/cell_moved_added.gds > $(BASE_LAYERS_CASE)/bad.log 2>&1; \
	    status=$$?; grep "^FAIL base_layers:" $(BASE_LAYERS_CASE)/bad.log; \
	    [ $$status -ne 0 ] && grep -q "^FAIL base_layers: .*differ" $(BASE_LAYERS_CASE)/bad.log \
	    || { echo "base_layers did not fail on a moved and an added cell (exit $$status, see $(BASE_LAYERS_CASE)/bad.log)"; exit 1; }
	@$(BASE_LAYERS) $(METAL_ECO_BASE).gds $(METAL_ECO_BASE).gds > $(BASE_LAYERS_CASE)/same.log 2>&1; \
	    status=$$?; grep "^PASS base_layers:" $(BASE_LAYERS_CASE)/same.log; \
	    [ $$status -eq 0 ] || { echo "base_layers failed on the base against itself (exit $$status, see $(BASE_LAYERS_CASE)/same.log)"; exit 1; }

# Each case is a change that the stage must refuse, with the reason that its says line gives.
METAL_ECO_CASES := $(sort $(wildcard tests/cases/metal_eco/*.txt))
metal-eco-bad-inputs: $(MEMORY_LIBS)
	@for case in $(METAL_ECO_CASES); do \
	    says=$$(sed -n 's/^# says: //p' $$case); work=$(METAL_ECO_DIR)/cases/$$(basename $$case .txt); \
	    rm -rf $$work && mkdir -p $$work; \
	    $(FLOW_ENV) METAL_ECO_BASE=$(call base_file,$(METAL_ECO_BASE).odb) METAL_ECO_DIR=$$work METAL_ECO_CHANGE=$$case \
	        METAL_ECO_THREADS=$(METAL_ECO_THREADS) $(LAYOUT) flow/metal_eco.tcl > $$work/stage.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL metal_eco:" $$work/stage.log && grep -qF -- "$$says" $$work/stage.log; then \
	        echo "$$case: $$(grep -m1 '^FAIL metal_eco:' $$work/stage.log)"; \
	    else \
	        echo "$$case: metal_eco did not refuse it as it should (exit $$status, see $$work/stage.log)"; exit 1; \
	    fi; \
	done
