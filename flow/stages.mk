BUILD_DIR ?= $(if $(OUT),$(OUT),build/srch)
include flow/config.mk

export NETLIST ?= $(BUILD_DIR)/synth/srch.v
export SDC_FILE ?= constraints/func.sdc
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

SDC_DEPS = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc)
KIT_VIEWS = $(MACRO_LEF) $(MACRO_LIB) $(DONT_USE_CELLS) $(APPROVED_CELLS)
STAGE_DEPS = flow/config.mk flow/stages.mk $(KIT_VIEWS)

# Each stage reads the database of the one before, writes its own odb and
# DEF, and keeps its log, run time and peak memory beside them.
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@echo "stage $(1)"
	@STAGE_DIR=$(BUILD_DIR)/$(1) PREVIOUS_DB=$(2) \
	  /usr/bin/time -f "%e s %M kB" -o $(BUILD_DIR)/$(1)/time.txt \
	  $(PNR) -exit -no_init flow/$(1).tcl > $(BUILD_DIR)/$(1)/log.txt 2>&1 \
	  || { tail -40 $(BUILD_DIR)/$(1)/log.txt; exit 1; }
	@echo "stage $(1): $$(tail -1 $(BUILD_DIR)/$(1)/time.txt)"
endef

# STAGES
$(BUILD_DIR)/floorplan/srch.odb: $(NETLIST) flow/floorplan.tcl flow/scan_twin.tcl $(STAGE_DEPS)
	$(call run_stage,floorplan,)

$(BUILD_DIR)/pdn/srch.odb: $(BUILD_DIR)/floorplan/srch.odb flow/pdn.tcl $(STAGE_DEPS)
	$(call run_stage,pdn,$<)

$(BUILD_DIR)/scan/srch.odb: $(BUILD_DIR)/pdn/srch.odb flow/scan.tcl flow/scan_twin.tcl $(STAGE_DEPS)
	$(call run_stage,scan,$<)

$(BUILD_DIR)/global_place/srch.odb: $(BUILD_DIR)/scan/srch.odb flow/global_place.tcl $(SDC_DEPS) $(STAGE_DEPS)
	$(call run_stage,global_place,$<)

$(BUILD_DIR)/place/srch.odb: $(BUILD_DIR)/global_place/srch.odb flow/place.tcl flow/regions.tcl $(SDC_DEPS) $(STAGE_DEPS)
	$(call run_stage,place,$<)

# PICTURE AND TARGET CHECK
$(BUILD_DIR)/place/srch.png: $(BUILD_DIR)/place/srch.odb scripts/picture.py
	$(KLAYOUT_PYTHON) scripts/picture.py --def $(BUILD_DIR)/place/srch.def \
	  --lef $(SC_LEF) --lef $(MACRO_LEF) --width 1200 --out $@

.PHONY: floorplan pdn scan global_place place picture check_floorplan
floorplan: $(BUILD_DIR)/floorplan/srch.odb
pdn: $(BUILD_DIR)/pdn/srch.odb
scan: $(BUILD_DIR)/scan/srch.odb
global_place: $(BUILD_DIR)/global_place/srch.odb
place: $(BUILD_DIR)/place/srch.odb
picture: $(BUILD_DIR)/place/srch.png

# CI runs the flow through placement and holds its result to the targets.
CI_PLACE = place
CI_NETLIST = $(BUILD_DIR)/place/srch.v
CI_DEF = $(BUILD_DIR)/place/srch.def
CI_FLOORPLAN_CHECK = check_floorplan
FLOW_RESULTS = $(BUILD_DIR)/place/srch.odb $(BUILD_DIR)/place/srch.png

check_floorplan: $(BUILD_DIR)/place/srch.odb
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD_DIR) --config flow/config.mk \
	  --lef $(SC_LEF) --lef $(MACRO_LEF)
