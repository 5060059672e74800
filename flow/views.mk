# HAND-OFF VIEWS
# Everything here is written from the final database into VIEWS_DIR alone.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_SOURCE ?= $(FINAL_DIR)
VIEWS_DB = $(VIEWS_SOURCE)/srch.odb
VIEWS_WORK = $(VIEWS_DIR)/readback
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_STAMPS = $(VIEWS_DIR)/stamps

# Every mode gets standalone constraints and a timing model at each corner.
VIEWS_MODES = func shift
# The scan views take the shift constraints with scan_en free and clocked
# with the budget of its own check, so that their models carry its setup and
# hold against the chain clocks. test_mode stays held, as the tester holds it
# through shift and capture. Sign-off holds scan_en in both modes, so these
# views have no sign-off figures to meet.
VIEWS_SCAN = scan
VIEWS_SCAN_SOURCE = shift
VIEWS_SCAN_PORT = scan_en
VIEWS_SETS = $(VIEWS_MODES) $(VIEWS_SCAN)
views_constraints = constraints/$(if $(filter $(VIEWS_SCAN),$(1)),$(VIEWS_SCAN_SOURCE),$(1)).sdc
views_free = $(if $(filter $(VIEWS_SCAN),$(1)),$(VIEWS_SCAN_PORT) $(SCAN_ENABLE_INPUT_NS))
# A timing corner pairs the cells' Liberty with an RC corner of the kit's
# extraction rules: slow with maximum RC, fast with minimum RC.
VIEWS_CORNERS = slow fast
VIEWS_LIB_slow = $(SLOW_LIB)
VIEWS_LIB_fast = $(FAST_LIB)
VIEWS_RC_slow = max
VIEWS_RC_fast = min
views_corner = $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(VIEWS_LIB_$(1))))
VIEWS_CORNER_NAMES = $(foreach corner,$(VIEWS_CORNERS),$(call views_corner,$(corner)))

# The layers that the abstract blocks over the whole die, and the supply layer
# that it leaves open along the straps.
VIEWS_BLOCKED_LAYERS = li1 met1 met2 met3 met4
VIEWS_SUPPLY_LAYER = met5
# The plain netlist leaves out cells that have no logic, which timing and
# simulation would only read as empty boxes.
VIEWS_PHYSICAL_CELLS = $(FILL_CELLS) $(TAP_CELL)
# Room around the block in the read-back top level, in um
VIEWS_TOP_MARGIN = 40
# Largest difference of port slack between a timing model and the block's
# own netlist and parasitics, in ns. The models' tables moved port slacks by
# at most 4 ps when the read-back was set up.
VIEWS_MODEL_TOLERANCE = 0.010
# Largest difference, in ns, between the scan models and the scan-enable
# check in the edge that capture needs and in hold.
VIEWS_SCAN_TOLERANCE = 0.020
# The resets have a bound on their wires inside the block and no clocked
# budget, so the top level doesn't time them against the models.
VIEWS_UNCLOCKED_PORTS = core_rst_n reg_rst_n

# SIGN-OFF FIGURES
# VIEWS_SIGNOFF_REPORT names the report.json of a sign-off run on the same
# final DEF, whose worst setup and hold of each mode and corner the views
# must meet within VIEWS_SIGNOFF_TOLERANCE ns. The word none leaves that
# comparison out, and the read-back says so. Left unset, the read-back fails.
# Sign-off drives the clock pins with a buf_4, whose rise and fall delays
# differ, and the views give them a sharp edge. A path from a falling edge
# to a rising one, such as the read of prof2a at ff, then reads 18 to 20.1 ps
# apart, and with the buf_4 added on the clock pins it reads as sign-off
# does. The clock drivers can't stay in the read-back, because the
# standalone port delays count from the edge at the pin.
VIEWS_SIGNOFF_TOLERANCE = 0.025

# Stamps as in the Makefile, kept in the views folder.
define views_stamp_rule
$(VIEWS_STAMPS)/$(1): $(2) FORCE | $(VIEWS_STAMPS)
	@{ sha256sum $(2) && printf '%s\n' '$(subst ','\'',$(3))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef
views_stamp = $(eval $(call views_stamp_rule,$(1),$(2),$(3)))

# $(call views_run,SCRIPT,LOG,SETTINGS) runs a script of flow/ in a session of its own.
define views_run
@mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK)
@echo "views: $(2)"
@$(3) THREADS=$(THREADS) $(PNR) -exit -no_init flow/$(1).tcl > $(VIEWS_LOGS)/$(2).log 2>&1 \
  || { tail -30 $(VIEWS_LOGS)/$(2).log; exit 1; }
endef

$(VIEWS_STAMPS):
	mkdir -p $@

# The final stage writes its DEF and each corner's parasitics with its database.
$(VIEWS_SOURCE)/srch.def: $(VIEWS_DB) ;
$(VIEWS_SOURCE)/srch_%.spef: $(VIEWS_DB) ;

# GDS
$(call views_stamp,gds,$(VIEWS_SOURCE)/srch.gds)

$(VIEWS_DIR)/srch.gds: $(VIEWS_STAMPS)/gds
	cp $(VIEWS_SOURCE)/srch.gds $@

# ABSTRACT AND NETLISTS
VIEWS_LAYOUT = $(addprefix $(VIEWS_DIR)/,srch.lef srch.v srch_pg.v)
$(call views_stamp,layout,$(VIEWS_DB) flow/views_layout.tcl scripts/abstract_obstructions.py \
  $(TECH_LEF),$(VIEWS_PHYSICAL_CELLS) $(VIEWS_SUPPLY_LAYER))

$(VIEWS_LAYOUT) &: $(VIEWS_STAMPS)/layout
	$(call views_run,views_layout,layout,VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	  VIEWS_PHYSICAL_CELLS="$(VIEWS_PHYSICAL_CELLS)")
	$(PYTHON) scripts/abstract_obstructions.py $(VIEWS_WORK)/srch_occupied.lef $(VIEWS_DIR)/srch.lef \
	  --tech $(TECH_LEF) --layer $(VIEWS_SUPPLY_LAYER)

# PARASITICS
# The final stage extracts each corner as sign-off does, and the views take
# its files.
define views_spef_rule
$(call views_stamp,spef-$(1),$(VIEWS_SOURCE)/srch_$(call views_corner,$(2)).spef)

$(VIEWS_DIR)/srch_$(1).spef: $(VIEWS_STAMPS)/spef-$(1)
	cp $(VIEWS_SOURCE)/srch_$(call views_corner,$(2)).spef $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_spef_rule,$(VIEWS_RC_$(corner)),$(corner))))
VIEWS_SPEF = $(VIEWS_DIR)/srch_max.spef $(VIEWS_DIR)/srch_min.spef

# STANDALONE CONSTRAINTS
# $(call views_sdc_rule,MODE,CORNER): the mode's constraints resolved on the
# layout at one corner, the project's input drivers apart, and the port
# slacks that the project's own constraints give there.
define views_sdc_rule
$(call views_stamp,sdc-$(1)-$(2),$(VIEWS_DB) $(VIEWS_DIR)/srch_$(VIEWS_RC_$(2)).spef $(SDC_FILES) $(SIGNOFF_SDC) \
  $(VIEWS_LIB_$(2)) $(MACRO_LIB) flow/views_sdc.tcl flow/views_timing.tcl $(TIMER_SETUP),$(call views_free,$(1)))

$(VIEWS_DIR)/srch_$(1)_$(call views_corner,$(2)).sdc $(VIEWS_WORK)/drivers_$(1)_$(call views_corner,$(2)).sdc \
  $(if $(call views_free,$(1)),$(VIEWS_WORK)/clock_drivers_$(1)_$(call views_corner,$(2)).sdc) &: \
  $(VIEWS_STAMPS)/sdc-$(1)-$(2)
	$$(call views_run,views_sdc,sdc_$(1)_$(call views_corner,$(2)),VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_LIB=$(VIEWS_LIB_$(2)) VIEWS_SPEF=$(VIEWS_DIR)/srch_$(VIEWS_RC_$(2)).spef \
	  VIEWS_MODE_SDC=$(call views_constraints,$(1)) VIEWS_CORNER=$(call views_corner,$(2)) \
	  $(if $(call views_free,$(1)),VIEWS_FREE_PORT=$(VIEWS_SCAN_PORT) VIEWS_FREE_INPUT_NS=$(SCAN_ENABLE_INPUT_NS) \
	  VIEWS_CLOCK_DRIVERS=$(VIEWS_WORK)/clock_drivers_$(1)_$(call views_corner,$(2)).sdc) \
	  VIEWS_OUT=$(VIEWS_DIR)/srch_$(1)_$(call views_corner,$(2)).sdc \
	  VIEWS_DRIVERS=$(VIEWS_WORK)/drivers_$(1)_$(call views_corner,$(2)).sdc \
	  VIEWS_PORT_TIMING=$(VIEWS_WORK)/project_$(1)_$(call views_corner,$(2)).txt \
	  VIEWS_CHECK_SETUP=$(VIEWS_WORK)/setup_project_$(1)_$(call views_corner,$(2)).txt \
	  VIEWS_REFERENCES=$(VIEWS_WORK)/references_$(1)_$(call views_corner,$(2)).txt)
endef
$(foreach mode,$(VIEWS_SETS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(mode),$(corner)))))
VIEWS_SDC = $(foreach mode,$(VIEWS_SETS),$(foreach name,$(VIEWS_CORNER_NAMES),$(VIEWS_DIR)/srch_$(mode)_$(name).sdc))

# TIMING MODELS
# One mode and corner a session, from the standalone constraints, which set
# no driving cell.
define views_liberty_rule
$(call views_stamp,lib-$(1)-$(2),$(VIEWS_DB) $(VIEWS_DIR)/srch_$(1)_$(call views_corner,$(2)).sdc \
  $(VIEWS_DIR)/srch_$(VIEWS_RC_$(2)).spef $(VIEWS_LIB_$(2)) $(MACRO_LIB) flow/views_liberty.tcl flow/views_timing.tcl $(TIMER_SETUP))

$(VIEWS_DIR)/srch_$(1)_$(call views_corner,$(2)).lib: $(VIEWS_STAMPS)/lib-$(1)-$(2)
	$$(call views_run,views_liberty,lib_$(1)_$(call views_corner,$(2)),VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_LIB=$(VIEWS_LIB_$(2)) VIEWS_SDC=$(VIEWS_DIR)/srch_$(1)_$(call views_corner,$(2)).sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/srch_$(VIEWS_RC_$(2)).spef VIEWS_OUT=$$@)
endef
$(foreach mode,$(VIEWS_SETS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty_rule,$(mode),$(corner)))))
VIEWS_LIBERTY = $(foreach mode,$(VIEWS_SETS),$(foreach name,$(VIEWS_CORNER_NAMES),$(VIEWS_DIR)/srch_$(mode)_$(name).lib))

# READ-BACK
# The netlist and parasitics with the standalone constraints, in each mode
# and corner, then with the project's input drivers added.
define views_block_rule
$(call views_stamp,block-$(1)-$(2),$(VIEWS_DIR)/srch.v $(VIEWS_DIR)/srch_$(1)_$(call views_corner,$(2)).sdc \
  $(VIEWS_WORK)/drivers_$(1)_$(call views_corner,$(2)).sdc $(VIEWS_DIR)/srch_$(VIEWS_RC_$(2)).spef $(VIEWS_LIB_$(2)) \
  $(MACRO_LIB) flow/views_readback_block.tcl flow/views_timing.tcl $(TIMER_SETUP))

$(VIEWS_WORK)/block_$(1)_$(call views_corner,$(2)).txt $(VIEWS_WORK)/worst_$(1)_$(call views_corner,$(2)).txt &: \
  $(VIEWS_STAMPS)/block-$(1)-$(2)
	$$(call views_run,views_readback_block,block_$(1)_$(call views_corner,$(2)),VIEWS_NETLIST=$(VIEWS_DIR)/srch.v \
	  VIEWS_LIB=$(VIEWS_LIB_$(2)) VIEWS_SDC=$(VIEWS_DIR)/srch_$(1)_$(call views_corner,$(2)).sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/srch_$(VIEWS_RC_$(2)).spef \
	  VIEWS_PORT_TIMING=$(VIEWS_WORK)/block_$(1)_$(call views_corner,$(2)).txt \
	  VIEWS_DRIVERS=$(VIEWS_WORK)/drivers_$(1)_$(call views_corner,$(2)).sdc \
	  VIEWS_WORST=$(VIEWS_WORK)/worst_$(1)_$(call views_corner,$(2)).txt \
	  VIEWS_CHECK_SETUP=$(VIEWS_WORK)/setup_block_$(1)_$(call views_corner,$(2)).txt)
	@grep -h "worst setup" $(VIEWS_LOGS)/block_$(1)_$(call views_corner,$(2)).log
endef
$(foreach mode,$(VIEWS_SETS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_block_rule,$(mode),$(corner)))))

# The abstract and each timing model in a top level that holds the block,
# with wires routed to its pins. The scan models are then timed as the
# scan-enable check times the netlist, from that check's report.
views_scan_check = $(if $(call views_free,$(1)),$(VIEWS_WORK)/drivers_$(1)_$(2).sdc \
  $(VIEWS_WORK)/clock_drivers_$(1)_$(2).sdc $(SCAN_ENABLE_DIR)/$(2).rpt)

define views_top_rule
$(call views_stamp,top-$(1)-$(2),$(VIEWS_DIR)/srch.lef $(VIEWS_DIR)/srch_$(1)_$(call views_corner,$(2)).lib \
  $(VIEWS_DIR)/srch.v $(VIEWS_DIR)/srch_$(1)_$(call views_corner,$(2)).sdc $(VIEWS_LIB_$(2)) $(TECH_LEF) $(SC_LEF) \
  $(TRACKS_TCL) flow/views_readback_top.tcl flow/views_timing.tcl $(TIMER_SETUP) \
  $(call views_scan_check,$(1),$(call views_corner,$(2))),$(VIEWS_TOP_MARGIN) $(ROW_SITE) \
  $(PIN_LAYER_HOR) $(PIN_LAYER_VER) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(call views_free,$(1)))

$(VIEWS_WORK)/top_$(1)_$(call views_corner,$(2)).txt \
  $(if $(call views_free,$(1)),$(VIEWS_WORK)/scan_enable_$(call views_corner,$(2)).txt) &: $(VIEWS_STAMPS)/top-$(1)-$(2)
	$$(call views_run,views_readback_top,top_$(1)_$(call views_corner,$(2)),VIEWS_LEF=$(VIEWS_DIR)/srch.lef \
	  VIEWS_LIB=$(VIEWS_LIB_$(2)) VIEWS_MODEL=$(VIEWS_DIR)/srch_$(1)_$(call views_corner,$(2)).lib \
	  VIEWS_NETLIST=$(VIEWS_DIR)/srch.v VIEWS_SDC=$(VIEWS_DIR)/srch_$(1)_$(call views_corner,$(2)).sdc \
	  VIEWS_WORK=$(VIEWS_WORK)/top_$(1)_$(call views_corner,$(2)) VIEWS_TOP_MARGIN=$(VIEWS_TOP_MARGIN) \
	  $(if $(call views_free,$(1)),VIEWS_SCAN_ENABLE_CHECK=$(SCAN_ENABLE_DIR)/$(call views_corner,$(2)).rpt \
	  VIEWS_SCAN_ENABLE_PORT=$(VIEWS_SCAN_PORT) VIEWS_DRIVERS=$(VIEWS_WORK)/drivers_$(1)_$(call views_corner,$(2)).sdc \
	  VIEWS_CLOCK_DRIVERS=$(VIEWS_WORK)/clock_drivers_$(1)_$(call views_corner,$(2)).sdc \
	  VIEWS_SCAN_ENABLE_TIMING=$(VIEWS_WORK)/scan_enable_$(call views_corner,$(2)).txt) \
	  VIEWS_PORT_TIMING=$(VIEWS_WORK)/top_$(1)_$(call views_corner,$(2)).txt)
	@grep -h "^pins agree\|^routed\|^the wire across\|in the model:" $(VIEWS_LOGS)/top_$(1)_$(call views_corner,$(2)).log
endef
$(foreach mode,$(VIEWS_SETS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_top_rule,$(mode),$(corner)))))

# The check's reports are written with its pass file.
$(SCAN_ENABLE_DIR)/%.rpt: $(FLOW_CHECK_DIR)/scan_enable.pass ;

# The abstract against the final DEF, with the pin table.
$(call views_stamp,abstract,$(VIEWS_DIR)/srch.lef $(VIEWS_SOURCE)/srch.def scripts/check_abstract.py \
  scripts/abstract_obstructions.py $(TECH_LEF),$(VIEWS_BLOCKED_LAYERS) $(VIEWS_SUPPLY_LAYER))

$(VIEWS_WORK)/pins.txt: $(VIEWS_STAMPS)/abstract
	@mkdir -p $(VIEWS_WORK)
	$(PYTHON) scripts/check_abstract.py --lef $(VIEWS_DIR)/srch.lef --def $(VIEWS_SOURCE)/srch.def \
	  --blocked $(VIEWS_BLOCKED_LAYERS) --supply-layer $(VIEWS_SUPPLY_LAYER) --tech $(TECH_LEF) --table $@

VIEWS_READBACK = $(VIEWS_WORK)/pins.txt \
  $(foreach mode,$(VIEWS_SETS),$(foreach name,$(VIEWS_CORNER_NAMES),$(VIEWS_WORK)/block_$(mode)_$(name).txt)) \
  $(foreach mode,$(VIEWS_SETS),$(foreach name,$(VIEWS_CORNER_NAMES),$(VIEWS_WORK)/top_$(mode)_$(name).txt))

# Every read-back must agree before the views count as made.
$(call views_stamp,compare,$(VIEWS_READBACK) $(VIEWS_SDC) scripts/compare_port_timing.py,$(VIEWS_MODEL_TOLERANCE) \
  $(VIEWS_UNCLOCKED_PORTS))

$(VIEWS_WORK)/pass: $(VIEWS_STAMPS)/compare
	$(PYTHON) scripts/compare_port_timing.py --work $(VIEWS_WORK) --modes $(VIEWS_SETS) \
	  --corners $(VIEWS_CORNER_NAMES) --tolerance $(VIEWS_MODEL_TOLERANCE) \
	  --unclocked $(VIEWS_UNCLOCKED_PORTS) --table $(VIEWS_WORK)/port_timing.txt
	touch $@

# The scan models' arcs from scan_en, and the model timed as the check times
# the netlist, against the check's figures at each corner.
VIEWS_SCAN_TIMING = $(foreach name,$(VIEWS_CORNER_NAMES),$(VIEWS_WORK)/scan_enable_$(name).txt \
  $(VIEWS_DIR)/srch_$(VIEWS_SCAN)_$(name).lib $(SCAN_ENABLE_DIR)/$(name).rpt)
$(call views_stamp,scan-enable,$(VIEWS_SCAN_TIMING) scripts/compare_scan_enable.py,$(VIEWS_SCAN_TOLERANCE) \
  $(VIEWS_SCAN_PORT))

$(VIEWS_WORK)/scan_enable.txt: $(VIEWS_STAMPS)/scan-enable
	$(PYTHON) scripts/compare_scan_enable.py --port $(VIEWS_SCAN_PORT) --check $(SCAN_ENABLE_DIR) \
	  --models $(foreach name,$(VIEWS_CORNER_NAMES),$(VIEWS_DIR)/srch_$(VIEWS_SCAN)_$(name).lib) \
	  --work $(VIEWS_WORK) --corners $(VIEWS_CORNER_NAMES) --tolerance $(VIEWS_SCAN_TOLERANCE) --table $@

# The worst slacks of the netlist with parasitics against sign-off's. Only the
# report's figures are read, and none of its checks is run or repeated. The
# comparison reads a few small files, so it runs every time and never misses
# a report that a later sign-off run has rewritten.
VIEWS_WORST = $(foreach mode,$(VIEWS_MODES),$(foreach name,$(VIEWS_CORNER_NAMES),$(VIEWS_WORK)/worst_$(mode)_$(name).txt))

$(VIEWS_WORK)/signoff.txt: $(VIEWS_WORST) $(VIEWS_SOURCE)/srch.def scripts/compare_signoff.py FORCE
	$(PYTHON) scripts/compare_signoff.py --report '$(VIEWS_SIGNOFF_REPORT)' --work $(VIEWS_WORK) \
	  --modes $(VIEWS_MODES) --corners $(VIEWS_CORNER_NAMES) --tolerance $(VIEWS_SIGNOFF_TOLERANCE) \
	  --def $(VIEWS_SOURCE)/srch.def --constraints $(SDC_FILES) --table $@

views: $(VIEWS_DIR)/srch.gds $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY) $(VIEWS_WORK)/pass \
  $(VIEWS_WORK)/scan_enable.txt $(VIEWS_WORK)/signoff.txt
