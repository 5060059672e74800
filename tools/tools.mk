# TOOLS
SYNTH := gatesyn
SYNTH_REF := gatesyn ref
PNR := laypnr
EQUIV := eqcheck
SIM := poppy
# Routed layouts are extracted by OpenROAD, as sign-off extracts them. The
# router's own extraction read 7% more capacitance with the same rules.
export EXTRACTOR := openroad

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# TIMER
# Settings of laypnr's timer for the sessions whose figures are compared
# with sign-off's: the final stage's timing and the hand-off views.
export TIMER_SETUP := tools/timer.tcl

# ROUTE LOG
# The router prints its final congestion table, which the global-route stage
# is held to after it ends, also where no congestion report is written.
ROUTE_LOG_FILES := tools/route_log.py
ROUTE_LOG_CHECK = $(PYTHON) tools/route_log.py

# SYNTHESIS
# The script takes its settings as name and value pairs.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_FILES := $(SYNTH_SCRIPT) tools/tools.mk

define synth_run
$(SYNTH) $(SYNTH_SCRIPT) \
  threads $(THREADS) \
  top $(TOP) \
  lanes "$(LANES)" \
  files "$(RTL_FILES)" \
  liberty $(SLOW_LIB) \
  sram_liberty $(KIT_SRAM_LIB) \
  tech_lef $(SYNTH_TECH_LEF) \
  cell_lef $(CELL_LEF) \
  sram_lef $(KIT_SRAM_LEF) \
  dont_use $(KIT_DONT_USE) \
  sdc constraints/func.sdc \
  sdc_dir $(dir $(SIGNOFF_SDC)) \
  stages $(SYNTH_DIR)/stages \
  reports $(SYNTH_DIR)/reports \
  netlist $(SYNTH_DIR)/srch.v \
  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its own folder, so the job runs in
# the real folder with its inputs copied one level below. With scan stitched, scan_en is held at 0 and
# the scan outputs are taken off both designs.
EQUIV_TOOL_FILES := tools/eqcheck.yaml tools/tools.mk
EQUIV_BUDGET_S := 1800

define equiv_run
rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
$(SYNTH_REF) --top $(TOP) $(if $(LANES),-G LANES=$(LANES)) --lib $(SLOW_LIB) --lib $(KIT_SRAM_LIB) \
  $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
$(if $(filter 1,$(EQ_SCAN)),$(PYTHON) scripts/drop_ports.py scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v,cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v)
$(if $(wildcard $(EQ_HINTS)),cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints,mkdir -p $(EQ_DIR)/in/hints)
sed -e 's|@TOP@|$(TOP)|g' \
    -e 's|@LIBERTY@|$(realpath $(SLOW_LIB)), $(realpath $(KIT_SRAM_LIB))|' \
    -e 's|@CONSTANTS@|$(if $(filter 1,$(EQ_SCAN)),constants: {scan_en: 0},)|' \
    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
    -e 's|@THREADS@|$(THREADS)|' \
    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
cd $$(realpath $(EQ_DIR)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  tail -3 eqcheck.log; exit $$status
endef
