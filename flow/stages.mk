BUILD_DIR ?= $(if $(OUT),$(OUT),build/srch)
include flow/config.mk

export NETLIST ?= $(BUILD_DIR)/synth/srch.v
export SDC_FILE ?= constraints/func.sdc
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

SDC_DEPS = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc) /opt/signoff/sdc.tcl
KIT_VIEWS = $(MACRO_LEF) $(MACRO_LIB) $(DONT_USE_CELLS) $(APPROVED_CELLS)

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

# A stage reruns when its stamp changes: the database before it, its scripts,
# the constraints and kit views, or the value of any setting that its scripts
# read. Other settings in flow/config.mk leave it alone.
stage_settings = $(filter-out THREADS STAGE_DIR PREVIOUS_DB,$(sort $(patsubst env(%),%,\
  $(shell grep -oh 'env([A-Z0-9_]*)' $(1)))))
stage_words = $(foreach name,$(call stage_settings,$(1)),$(name)=$($(name)))

# $(call stage,NAME,PREVIOUS,SCRIPTS,FILES[,CHECK]) runs CHECK after the stage;
# a failing CHECK removes the stage's database.
define stage_rule
$(call content_stamp,stage-$(1),$(if $(2),$(BUILD_DIR)/$(2)/srch.odb) $(3) $(4) $(KIT_VIEWS),$(call stage_words,$(3)))
$(BUILD_DIR)/$(1)/srch.odb: $(call stamp,stage-$(1))
	$$(call run_stage,$(1),$(if $(2),$(BUILD_DIR)/$(2)/srch.odb))
	$(if $(5),$(5))
endef
stage = $(eval $(call stage_rule,$(1),$(2),$(3),$(4),$(5)))

# The final stage times every mode.
export TIMING_MODES = constraints/func.sdc constraints/shift.sdc

# STAGES
$(call stage,floorplan,,flow/floorplan.tcl flow/scan_twin.tcl,$(NETLIST))
$(call stage,pdn,floorplan,flow/pdn.tcl)
$(call stage,scan,pdn,flow/scan.tcl flow/scan_twin.tcl)
$(call stage,global_place,scan,flow/global_place.tcl,$(SDC_DEPS))
$(call stage,place,global_place,flow/place.tcl flow/regions.tcl,$(SDC_DEPS))
$(call stage,cts,place,flow/cts.tcl flow/regions.tcl flow/report.tcl,$(SDC_DEPS))
# The router's congestion table of the final route must agree with the stage's
# own reading of the congestion report.
$(call stage,global_route,cts,flow/global_route.tcl flow/report.tcl,$(SDC_DEPS) $(ROUTE_LOG_FILES),\
  $(ROUTE_LOG_CHECK) $(BUILD_DIR)/global_route/log.txt $(GRT_OVERFLOW_GCELLS))
$(call stage,detailed_route,global_route,flow/detailed_route.tcl flow/report.tcl flow/extract.tcl,$(SDC_DEPS))
$(call stage,fill,detailed_route,flow/fill.tcl)
$(call stage,clock_eco,fill,flow/clock_eco.tcl flow/report.tcl flow/extract.tcl scripts/clock_session.tcl,$(SDC_DEPS))
$(call stage,eco,clock_eco,flow/eco.tcl flow/report.tcl flow/extract.tcl,$(SDC_DEPS) $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/$(ECO_SPEF_SLOW) $(ECO_SPEF_DIR)/$(ECO_SPEF_FAST)))
$(call stage,final,$(if $(filter 1,$(FLOW_ECO)),eco,clock_eco),flow/final.tcl flow/report.tcl flow/extract.tcl \
  flow/final_timing.tcl scripts/clock_session.tcl $(TIMER_SETUP),$(SDC_DEPS))

# LAYOUT
FINAL_DIR = $(BUILD_DIR)/final
GDS_INPUTS = $(FINAL_DIR)/srch.odb flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
  $(CELL_GDS) $(MACRO_GDS)
$(call content_stamp,gds,$(GDS_INPUTS),)

$(FINAL_DIR)/srch.gds: $(call stamp,gds)
	/usr/bin/time -f "%e s %M kB" -o $(FINAL_DIR)/gds_time.txt \
	  $(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DIR)/srch.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(MACRO_LEF) --gds $(CELL_GDS) --gds $(MACRO_GDS) \
	  --top srch --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -2 $(FINAL_DIR)/gds.log

# PICTURES AND TARGET CHECK
$(BUILD_DIR)/place/srch.png: $(BUILD_DIR)/place/srch.odb scripts/picture.py
	$(KLAYOUT_PYTHON) scripts/picture.py --def $(BUILD_DIR)/place/srch.def \
	  --lef $(SC_LEF) --lef $(MACRO_LEF) --width 1200 --out $@

# The routed block's picture is kept in runs/ and committed.
runs/srch_routed.png: $(FINAL_DIR)/srch.odb scripts/picture.py
	$(KLAYOUT_PYTHON) scripts/picture.py --def $(FINAL_DIR)/srch.def \
	  --lef $(SC_LEF) --lef $(MACRO_LEF) --width 1200 --out $@
	rm -f $@.oas

.PHONY: floorplan pdn scan global_place place cts global_route detailed_route fill eco final gds picture
.PHONY: check_floorplan check_cells check_clock_arrival check_clock_slew check_scan_enable checks
floorplan: $(BUILD_DIR)/floorplan/srch.odb
pdn: $(BUILD_DIR)/pdn/srch.odb
scan: $(BUILD_DIR)/scan/srch.odb
global_place: $(BUILD_DIR)/global_place/srch.odb
place: $(BUILD_DIR)/place/srch.odb
cts: $(BUILD_DIR)/cts/srch.odb
global_route: $(BUILD_DIR)/global_route/srch.odb
detailed_route: $(BUILD_DIR)/detailed_route/srch.odb
fill: $(BUILD_DIR)/fill/srch.odb
clock_eco: $(BUILD_DIR)/clock_eco/srch.odb
eco: $(BUILD_DIR)/eco/srch.odb
final: $(BUILD_DIR)/final/srch.odb
gds: $(FINAL_DIR)/srch.gds
picture: $(BUILD_DIR)/place/srch.png runs/srch_routed.png

# CI runs the flow through placement and holds its result to the targets.
CI_PLACE = place
CI_NETLIST = $(BUILD_DIR)/place/srch.v
CI_DEF = $(BUILD_DIR)/place/srch.def
CI_FLOORPLAN_CHECK = check_floorplan
FLOW_RESULTS = $(FINAL_DIR)/srch.odb $(FINAL_DIR)/srch.def $(FINAL_DIR)/srch.gds

check_floorplan: $(BUILD_DIR)/place/srch.odb
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD_DIR) --config flow/config.mk \
	  --lef $(SC_LEF) --lef $(MACRO_LEF)

# CHECKS OF THE FINAL LAYOUT
# Each corner and mode is timed on its own, with the final layout's
# parasitics of that corner.
FLOW_STAGES = floorplan pdn scan global_place place cts global_route detailed_route fill clock_eco \
  $(if $(filter 1,$(FLOW_ECO)),eco) final
CLOCK_CHECK_CORNERS = $(SLOW_LIB) $(FAST_LIB) $(TYPICAL_LIB)
CLOCK_CHECK_MODES = $(TIMING_MODES)
FLOW_CHECK_DIR = $(BUILD_DIR)/checks
CLOCK_CHECK_INPUTS = $(FINAL_DIR)/srch.odb scripts/clock_session.tcl $(CLOCK_CHECK_MODES) $(MACRO_LIB)
export ARRIVAL_LIMIT_NS = 0.3
# Ports without a clocked budget: the resets, which have a bounded delay of
# their own, and the test controls, which the modes hold constant.
export ARRIVAL_FREE_PORTS = core_rst_n reg_rst_n scan_en test_mode

# $(call clock_check,SCRIPT) runs the script at every corner and mode, and
# fails if any run fails.
define clock_check
	@mkdir -p $(FLOW_CHECK_DIR)
	@status=0; for lib in $(CLOCK_CHECK_CORNERS); do for sdc in $(CLOCK_CHECK_MODES); do \
	  log=$(FLOW_CHECK_DIR)/$(1)_$$(basename $$lib .lib)_$$(basename $$sdc .sdc).log; \
	  corner=$$(basename $$lib .lib); corner=$${corner##*__}; \
	  CLOCK_CHECK_LIB=$$lib CLOCK_CHECK_SDC=$$sdc CLOCK_CHECK_DB=$(FINAL_DIR)/srch.odb \
	    CLOCK_CHECK_PARASITICS=$(FINAL_DIR)/srch_$$corner.spef \
	    $(PNR) -exit -no_init scripts/$(1).tcl > $$log 2>&1 || status=1; \
	  grep -E '^sky130|^Error' $$log | tail -4; \
	done; done; exit $$status
endef

$(FLOW_CHECK_DIR)/clock_arrival.pass: $(CLOCK_CHECK_INPUTS) scripts/clock_arrival.tcl
	$(call clock_check,clock_arrival)
	touch $@

$(FLOW_CHECK_DIR)/clock_slew.pass: $(CLOCK_CHECK_INPUTS) scripts/clock_slew.tcl
	$(call clock_check,clock_slew)
	touch $@

# Every stage's DEF, with the clock tree, hold, antenna, tie and fill cells.
$(FLOW_CHECK_DIR)/cells.pass: $(foreach stage,$(FLOW_STAGES),$(BUILD_DIR)/$(stage)/srch.odb) scripts/check_cells.py $(APPROVED_CELLS)
	@mkdir -p $(FLOW_CHECK_DIR)
	$(PYTHON) scripts/check_cells.py $(APPROVED_CELLS) $(foreach stage,$(FLOW_STAGES),$(BUILD_DIR)/$(stage)/srch.def)
	touch $@

# SCAN ENABLE
# Both modes hold scan_en constant, so its tree is timed in a shift session
# of its own at the slow and fast corners, as an input with the shift budget.
SCAN_ENABLE_INPUT_NS = 5.3
SCAN_ENABLE_PERIOD_NS ?=
SCAN_ENABLE_DIR = $(FLOW_CHECK_DIR)/scan_enable
SCAN_ENABLE_CORNERS = ss_100C_1v60 ff_n40C_1v95

# $(call scan_enable_run,CORNER)
define scan_enable_run
	SCAN_ENABLE_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
	  SCAN_ENABLE_PARASITICS=$(FINAL_DIR)/srch_$(1).spef SCAN_ENABLE_DB=$(FINAL_DIR)/srch.odb \
	  SCAN_ENABLE_SDC=constraints/shift.sdc SCAN_ENABLE_INPUT_NS=$(SCAN_ENABLE_INPUT_NS) \
	  SCAN_ENABLE_PERIOD_NS=$(SCAN_ENABLE_PERIOD_NS) SCAN_ENABLE_REPORT=$(SCAN_ENABLE_DIR)/$(1).rpt \
	  $(PNR) -exit -no_init scripts/scan_enable_timing.tcl > $(SCAN_ENABLE_DIR)/$(1).log 2>&1 \
	  || { grep -E '^FAIL|^Error' $(SCAN_ENABLE_DIR)/$(1).log | head -5; exit 1; }

endef

$(call content_stamp,scan-enable,$(FINAL_DIR)/srch.odb scripts/scan_enable_timing.tcl $(TIMING_MODES) $(MACRO_LIB),\
  $(SCAN_ENABLE_INPUT_NS) $(SCAN_ENABLE_PERIOD_NS) $(SCAN_ENABLE_CORNERS))

$(FLOW_CHECK_DIR)/scan_enable.pass: $(call stamp,scan-enable)
	@mkdir -p $(SCAN_ENABLE_DIR)
	$(foreach corner,$(SCAN_ENABLE_CORNERS),$(call scan_enable_run,$(corner)))
	@grep -h '^capture edge\|^shift period' $(SCAN_ENABLE_DIR)/*.rpt
	touch $@

check_clock_arrival: $(FLOW_CHECK_DIR)/clock_arrival.pass
check_clock_slew: $(FLOW_CHECK_DIR)/clock_slew.pass
check_cells: $(FLOW_CHECK_DIR)/cells.pass
check_scan_enable: $(FLOW_CHECK_DIR)/scan_enable.pass
FLOW_CHECKS = $(FLOW_CHECK_DIR)/clock_arrival.pass $(FLOW_CHECK_DIR)/clock_slew.pass $(FLOW_CHECK_DIR)/cells.pass \
  $(FLOW_CHECK_DIR)/scan_enable.pass
checks: $(FLOW_CHECKS)
