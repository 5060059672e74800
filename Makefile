SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

THREADS ?= 4
LANES ?=
PYTHON ?= python3
SIGNOFF ?= signoff
TOP := srch

# PATHS
BUILD := build
OUT := $(BUILD)/srch
STAMPS := $(OUT)/stamps
KIT := $(OUT)/kit
SYNTH_DIR := $(OUT)/synth

PDK_ROOT ?= /opt/pdk
KIT_HD := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_MACROS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SLOW_LIB := $(KIT_HD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(KIT_HD)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SYNTH_TECH_LEF := $(KIT_HD)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT_HD)/lef/sky130_fd_sc_hd.lef
SIGNOFF_SDC := /opt/signoff/sdc.tcl

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

# CONTENT STAMPS
# $(call content_stamp,NAME,FILES,WORDS) defines the stamp $(call stamp,NAME). It is rewritten only when
# the content of FILES or the text of WORDS changes, so a stage that depends on its stamp reruns on
# content and never on dates. FILES that are targets themselves are made first.
stamp = $(STAMPS)/$(1)
define content_stamp_rule
$(STAMPS)/$(1): $(2) FORCE | $(STAMPS)
	@{ sha256sum $(2) && printf '%s\n' '$(subst ','\'',$(3))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef
content_stamp = $(eval $(call content_stamp_rule,$(1),$(2),$(3)))

include tools/tools.mk
-include tools/sim.mk

# SCAN SHIFT AND FOUR-STATE RESET
CHECK_DIR := $(OUT)/checks
include tools/check.mk
-include flow/stages.mk
include flow/views.mk
include flow/power.mk

# KIT
KIT_APPROVED := $(KIT)/approved.txt
KIT_DONT_USE := $(KIT)/dont_use.txt
KIT_SRAM_LIB := $(KIT)/$(SRAM).lib
KIT_SRAM_LEF := $(KIT)/$(SRAM).lef
KIT_FILES := $(KIT_APPROVED) $(KIT_DONT_USE) $(KIT_SRAM_LIB) $(KIT_SRAM_LEF)
KIT_SOURCES := $(TYPICAL_LIB) $(CELL_LEF) $(KIT_MACROS)/lib/$(SRAM)_TT_1p8V_25C.lib $(KIT_MACROS)/lef/$(SRAM).lef

$(call content_stamp,kit,scripts/approved_cells.py scripts/sram_views.py $(KIT_SOURCES))

$(KIT_FILES) &: $(call stamp,kit) | $(KIT)
	$(PYTHON) scripts/approved_cells.py $(KIT) --liberty $(TYPICAL_LIB) --lef $(CELL_LEF)
	$(PYTHON) scripts/sram_views.py \
	  --lib $(KIT_MACROS)/lib/$(SRAM)_TT_1p8V_25C.lib $(KIT_SRAM_LIB) \
	  --lef $(KIT_MACROS)/lef/$(SRAM).lef $(KIT_SRAM_LEF)

kit: $(KIT_FILES)

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/srch.v
SYNTH_SDC := $(SYNTH_DIR)/srch.sdc
SYNTH_INPUTS := design.json $(RTL_FILES) $(SDC_FILES) $(SIGNOFF_SDC) $(SYNTH_TOOL_FILES) \
  $(SLOW_LIB) $(SYNTH_TECH_LEF) $(CELL_LEF) $(KIT_FILES) scripts/check_cells.py scripts/cell_counts.py

$(call content_stamp,synth,$(SYNTH_INPUTS),$(SYNTH_VERSION) LANES=$(LANES))

# The netlist must pass the approved-cell check before it counts as made.
$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(call stamp,synth) | $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports && mkdir -p $(SYNTH_DIR)/reports
	$(synth_run)
	$(PYTHON) scripts/check_cells.py $(KIT_APPROVED) $(SYNTH_NETLIST)
	$(PYTHON) scripts/cell_counts.py $(SYNTH_NETLIST) --lib $(SLOW_LIB) --lib $(KIT_SRAM_LIB) \
	  --macro $(SRAM) > $(SYNTH_DIR)/reports/units.txt
	cp constraints/common.sdc $(SYNTH_DIR)/common.sdc
	cp constraints/func.sdc $(SYNTH_SDC)

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# EQUIVALENCE
# EQ_NETLIST names the netlist to prove against the RTL, EQ_SCAN=1 when its scan chains are stitched.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_SCAN ?= 0
EQ_NAME := $(subst /,-,$(patsubst $(OUT)/%,%,$(basename $(EQ_NETLIST))))
EQ_DIR := $(OUT)/equivalence/$(EQ_NAME)
EQ_HINTS := $(SYNTH_DIR)/stages

$(call content_stamp,eq-$(EQ_NAME),$(EQ_NETLIST) $(SYNTH_NETLIST) design.json $(RTL_FILES) \
  $(EQUIV_TOOL_FILES) $(SLOW_LIB) $(KIT_SRAM_LIB) scripts/drop_ports.py,$(EQUIV_VERSION) \
  $(SYNTH_VERSION) LANES=$(LANES) EQ_SCAN=$(EQ_SCAN) THREADS=$(THREADS))

$(EQ_DIR)/pass: $(call stamp,eq-$(EQ_NAME))
	$(equiv_run)
	touch $@

equivalence: $(EQ_DIR)/pass

# CONTINUOUS INTEGRATION
# The flow names its stage through global placement, the netlist and DEF that stage leaves, and the
# floorplan-target check in flow/stages.mk. The defaults stand until it does.
CI_PLACE ?= global_place
CI_NETLIST ?= $(OUT)/global_place/srch.v
CI_DEF ?= $(OUT)/global_place/srch.def
CI_SCAN ?= 1
CI_FLOORPLAN_CHECK ?= check_floorplan

ci:
	$(MAKE) cases_check
	$(MAKE) sram_model_check
	$(SIGNOFF) run signoff/srch.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(OUT)/signoff/ci
	$(MAKE) $(CI_PLACE)
	$(MAKE) check_constraints CHECK_DB=$(OUT)/$(CI_PLACE)/srch.odb
	$(MAKE) equivalence EQ_NETLIST=$(CI_NETLIST) EQ_SCAN=$(CI_SCAN)
	$(SIGNOFF) run signoff/srch.toml --early $(CI_DEF) -j $(THREADS) --out $(OUT)/signoff/early
	$(MAKE) $(CI_FLOORPLAN_CHECK)
	$(MAKE) scan_shift SCAN_NETLIST=$(CI_NETLIST)
	$(MAKE) reset_x

# TEST CASES
# The committed cases must be what the reference model writes today.
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases_check:
	rm -rf $(OUT)/cases && mkdir -p $(OUT)/cases
	$(PYTHON) model/gen_cases.py --out $(OUT)/cases > $(OUT)/cases.log
	for case in $$(ls $(OUT)/cases); do \
	  diff -rq $(OUT)/cases/$$case tests/cases/$$case || exit 1; \
	done

# CONSTRAINT CHECK
# Each mode's constraints on the placed database: a name that matches nothing or an unconstrained
# endpoint fails, and so does a log that the check can't read to its end.
CHECK_DB ?= $(OUT)/place/srch.odb
CHECK_MODES := func shift

check_constraints: $(CHECK_DB)
	@mkdir -p $(OUT)/checks
	@for mode in $(CHECK_MODES); do \
	  CHECK_DB=$(CHECK_DB) CHECK_SDC=constraints/$$mode.sdc LIB_FILES="$(SLOW_LIB) $(KIT_SRAM_LIB)" \
	    $(PNR) -exit -no_init scripts/check_constraints.tcl > $(OUT)/checks/constraints_$$mode.log 2>&1; \
	  $(PYTHON) scripts/check_log.py $(OUT)/checks/constraints_$$mode.log || exit 1; \
	done

# SIGN-OFF
# FLOW_RESULTS comes from flow/stages.mk and holds every file that signoff/srch.toml names.
# SIGNOFF_ARGS adds options to the run, such as --record or --release.
# After the run, the final stage's and the views' worst setup and hold of each mode and corner are
# compared with the run's figures, and the project's power table with the run's, instance by
# instance. The views are compared only where a report is named.
SIGNOFF_ARGS ?=
SIGNOFF_REPORT ?= $(BUILD)/signoff/srch/report.json
all signoff: VIEWS_SIGNOFF_REPORT ?= none

signoff: synth equivalence $(FLOW_RESULTS) $(FLOW_CHECKS) views
	$(MAKE) check_floorplan
	$(MAKE) check_constraints
	$(MAKE) scan_shift SCAN_NETLIST=$(OUT)/final/srch.v
	$(MAKE) reset_x
	$(MAKE) sram_model_check
	$(MAKE) check_sram_pulses
	$(SIGNOFF) run signoff/srch.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) compare_signoff SIGNOFF_REPORT=$(SIGNOFF_REPORT)

compare_signoff:
	$(PYTHON) scripts/compare_slack.py --corner ss_100C_1v60 --corner ff_n40C_1v95 \
	  $(OUT)/final/slack.txt $(SIGNOFF_REPORT)
	$(MAKE) power POWER_COMPARE=$(dir $(SIGNOFF_REPORT))power/instances.tsv
	$(MAKE) views VIEWS_SIGNOFF_REPORT=$(SIGNOFF_REPORT)

ifeq ($(wildcard tools/sim.mk),)
bench:
	@echo "bench: tools/sim.mk is missing" >&2; exit 1
endif

all: kit synth equivalence $(FLOW_RESULTS) $(FLOW_CHECKS) views

clean:
	rm -rf $(OUT) $(SIM_DIR)

$(OUT) $(STAMPS) $(KIT) $(SYNTH_DIR):
	mkdir -p $@

# The commands that tools/tools.mk names, for the CI script's tool check
print-tools:
	@echo $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(EQUIV)) $(firstword $(SIM))

FORCE:

.PHONY: print-tools compare_signoff check_constraints cases cases_check all kit synth equivalence ci signoff bench clean views FORCE
