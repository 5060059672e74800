# POWER ON THE WORKLOAD
# The final netlist runs the workload in the simulator, and one timer session at tt reads that
# activity with the final layout and its parasitics. POWER_FINAL_DIR can name another final stage,
# such as that of a release. The request count of the SRAM pulse check simulates the RTL of the
# checkout, or that of revision POWER_RTL_REV, which must be the RTL of that layout.
POWER_FINAL_DIR ?= $(OUT)/final
POWER_DIR ?= $(OUT)/power
POWER_RTL_REV ?=
POWER_TEST ?= workload
POWER_COMPARE ?=
POWER_SRAM_LIB ?= $(KIT)/$(SRAM).lib

POWER_NETLIST = $(POWER_FINAL_DIR)/srch.v
POWER_DB = $(POWER_FINAL_DIR)/srch.odb
POWER_SPEF = $(POWER_FINAL_DIR)/srch_tt_025C_1v80.spef
POWER_SDC = constraints/func.sdc
POWER_LIBS = $(TYPICAL_LIB) $(POWER_SRAM_LIB)
POWER_NETLIST_DIR = $(POWER_DIR)/netlist
POWER_HELD_DIR = $(POWER_DIR)/held
POWER_RTL_DIR = $(POWER_DIR)/rtl
POWER_SCOPE = power_top/srch_tb/dut

# The final stage writes the netlist and parasitics with its database.
$(POWER_NETLIST) $(POWER_SPEF): $(POWER_DB) ;

# SIMULATOR
# The bench runs with its own plusargs and clock period from design.json, as in the bench runs.
POWER_VERILATOR ?= verilator
POWER_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_PLUSARGS := $(shell $(PYTHON) -c 'import json; print(" ".join(a for a in json.load(open("design.json"))["bench"]["plusargs"] if a.split()[0] == "+test=$(POWER_TEST)"))')
POWER_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_RUN = +verilator+seed+1 $(POWER_PLUSARGS) +period_ns=$(POWER_PERIOD)
POWER_MODELS = tb_power/kit_sequential.v $(KIT_HD)/verilog/primitives.v $(KIT_HD)/verilog/sky130_fd_sc_hd.v tb/sram_model.v
POWER_TOP = tb_power/power_top.sv

# The kit's table primitives of registers and latches are replaced by tb_power/kit_sequential.v,
# and these include guards skip the kit's own.
POWER_GUARDS = DFF_P DFF_PR DFF_PS DFF_NSR DLATCH_P DLATCH_LP DLATCH_PR
POWER_SIM_FLAGS = --binary --timing -j $(THREADS) --top-module power_top \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique --output-groups $(THREADS) --output-split-cfuncs 1000 \
  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  $(foreach guard,$(POWER_GUARDS),-DSKY130_FD_SC_HD__UDP_$(guard)_V)

# $(call power_build,FOLDER,MONITOR,OPTIONS,SOURCES)
define power_build
	rm -rf $(1)/obj
	$(POWER_VERILATOR) $(POWER_SIM_FLAGS) $(3) -DPOWER_MONITOR=$(2) -Mdir $(1)/obj $(POWER_MODELS) $(4) \
	  $(POWER_BENCH) $(POWER_TOP) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# $(call power_run,EXECUTABLE,LOG,OPTIONS) fails unless the bench passes.
define power_run
	test -n "$(POWER_PLUSARGS)" || { echo "power: design.json has no bench run +test=$(POWER_TEST)" >&2; exit 1; }
	$(1) $(POWER_RUN) $(3) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	grep -qx 'BENCH PASS' $(2) && ! grep -q 'BENCH FAIL' $(2) || { grep -m5 'BENCH FAIL' $(2); exit 1; }
endef

# NETLIST RUN
POWER_TRACE = --trace-saif --trace-underscore tb_power/nets_only.vlt
$(call content_stamp,power-netlist,$(POWER_DB) $(POWER_NETLIST) $(POWER_LIBS) scripts/power_sim.py scripts/power_netlist.py,)

$(POWER_NETLIST_DIR)/srch.v $(POWER_NETLIST_DIR)/monitor.sv $(POWER_NETLIST_DIR)/banks.tsv &: $(call stamp,power-netlist)
	@mkdir -p $(POWER_NETLIST_DIR)
	$(PYTHON) scripts/power_sim.py --netlist $(POWER_NETLIST) $(addprefix --liberty ,$(POWER_LIBS)) --sram $(SRAM) \
	  --out $(POWER_NETLIST_DIR)/srch.v --monitor $(POWER_NETLIST_DIR)/monitor.sv --banks $(POWER_NETLIST_DIR)/banks.tsv

$(POWER_NETLIST_DIR)/obj/Vpower_top: $(POWER_NETLIST_DIR)/srch.v $(POWER_NETLIST_DIR)/monitor.sv $(POWER_MODELS) \
  $(POWER_BENCH) $(POWER_TOP) tb_power/nets_only.vlt flow/power.mk
	$(call power_build,$(POWER_NETLIST_DIR),srch_netlist_count,$(POWER_TRACE),$(POWER_NETLIST_DIR)/srch.v $(POWER_NETLIST_DIR)/monitor.sv)

$(POWER_DIR)/netlist.log $(POWER_NETLIST_DIR)/nets.saif &: $(POWER_NETLIST_DIR)/obj/Vpower_top
	$(call power_run,$<,$(POWER_DIR)/netlist.log,+saif=$(POWER_NETLIST_DIR)/nets.saif)

$(POWER_DIR)/activity.saif: $(POWER_NETLIST_DIR)/nets.saif scripts/saif_pins.py
	$(PYTHON) scripts/saif_pins.py --saif $< --scope $(POWER_SCOPE) --netlist $(POWER_NETLIST) \
	  $(addprefix --liberty ,$(POWER_LIBS)) --out $@

# TIMER SESSION
POWER_TABLES = $(addprefix $(POWER_DIR)/,timer.log power.rpt groups.tsv instances.tsv clock_pins.tsv)

$(POWER_TABLES) &: $(POWER_DIR)/activity.saif $(POWER_DB) $(POWER_SPEF) $(POWER_LIBS) $(SDC_FILES) $(SIGNOFF_SDC) \
  scripts/power_table.tcl
	THREADS=$(THREADS) POWER_LIB=$(TYPICAL_LIB) POWER_SRAM_LIB=$(POWER_SRAM_LIB) POWER_SRAM=$(SRAM) \
	  POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) POWER_SAIF=$(POWER_DIR)/activity.saif \
	  POWER_SCOPE=$(POWER_SCOPE) POWER_DIR=$(POWER_DIR) \
	  $(PNR) -exit -no_init scripts/power_table.tcl > $(POWER_DIR)/timer.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/timer.log; exit 1; }

# BUDGET
# The sign-off style total adds the SRAM estimate that the sign-off settings give, read from the
# limits first.
$(call content_stamp,power-budget,$(POWER_TABLES) $(POWER_DIR)/netlist.log $(POWER_NETLIST_DIR)/banks.tsv \
  scripts/power_budget.py scripts/power_netlist.py signoff/srch.limits.toml signoff/srch.toml $(POWER_COMPARE),$(POWER_COMPARE))

$(POWER_DIR)/budget.txt: $(call stamp,power-budget)
	$(PYTHON) scripts/power_budget.py --power-dir $(POWER_DIR) --netlist $(POWER_NETLIST) \
	  $(addprefix --liberty ,$(POWER_LIBS)) --sram $(SRAM) --config signoff/srch.limits.toml --config signoff/srch.toml \
	  $(if $(POWER_COMPARE),--compare $(POWER_COMPARE)) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

power: $(POWER_DIR)/budget.txt
	@cat $<

# SRAM PULSE CHECK
# Each SRAM clock pin must pulse once for every access of its port. The accesses are the units'
# requests, counted in an RTL run of the same workload, because a select register that stays
# active would clock its gated macro in every cycle and the select count would follow it. A copy
# of the netlist with one select register held active must fail the check.
POWER_HELD_BANK ?= u_sample_buffer.write_select0_n
POWER_HELD_LEVEL ?= 0
POWER_HELD_PIN ?= u_sample_buffer.sbuf0.u_macro clk0

$(call content_stamp,power-rtl,design.json $(if $(POWER_RTL_REV),,$(RTL_FILES)),$(POWER_RTL_REV) \
  $(if $(POWER_RTL_REV),$(shell git rev-parse --verify -q $(POWER_RTL_REV)^{commit})))

$(POWER_RTL_DIR)/files.f: $(call stamp,power-rtl)
	rm -rf $(POWER_RTL_DIR) && mkdir -p $(POWER_RTL_DIR)/source
ifneq ($(POWER_RTL_REV),)
	git archive $(POWER_RTL_REV) rtl design.json | tar -x -C $(POWER_RTL_DIR)/source
	$(PYTHON) -c 'import json; [print("$(POWER_RTL_DIR)/source/" + f) for f in json.load(open("$(POWER_RTL_DIR)/source/design.json"))["files"]]' > $@
else
	printf '%s\n' $(RTL_FILES) > $@
endif

$(POWER_RTL_DIR)/obj/Vpower_top: $(POWER_RTL_DIR)/files.f tb_power/request_count.sv $(POWER_MODELS) $(POWER_BENCH) \
  $(POWER_TOP) flow/power.mk
	$(call power_build,$(POWER_RTL_DIR),srch_request_count,,-f $(POWER_RTL_DIR)/files.f tb_power/request_count.sv)

$(POWER_DIR)/rtl.log: $(POWER_RTL_DIR)/obj/Vpower_top
	$(call power_run,$<,$@,)

$(call content_stamp,power-held,$(call stamp,power-netlist),$(POWER_HELD_BANK) $(POWER_HELD_LEVEL))

$(POWER_HELD_DIR)/srch.v: $(call stamp,power-held)
	@mkdir -p $(POWER_HELD_DIR)
	$(PYTHON) scripts/power_sim.py --netlist $(POWER_NETLIST) $(addprefix --liberty ,$(POWER_LIBS)) --sram $(SRAM) \
	  --out $@ --hold $(POWER_HELD_BANK) --level $(POWER_HELD_LEVEL)

$(POWER_HELD_DIR)/obj/Vpower_top: $(POWER_HELD_DIR)/srch.v $(POWER_NETLIST_DIR)/monitor.sv $(POWER_MODELS) \
  $(POWER_BENCH) $(POWER_TOP) flow/power.mk
	$(call power_build,$(POWER_HELD_DIR),srch_netlist_count,,$(POWER_HELD_DIR)/srch.v $(POWER_NETLIST_DIR)/monitor.sv)

# The held copy need not pass the bench: a held write select rewrites one word with itself, which
# the bench cannot see.
$(POWER_DIR)/held.log: $(POWER_HELD_DIR)/obj/Vpower_top
	$< $(POWER_RUN) > $@ 2>&1 || { tail -20 $@; exit 1; }

$(POWER_DIR)/sram_pulses.pass: $(POWER_DIR)/rtl.log $(POWER_DIR)/netlist.log $(POWER_DIR)/held.log scripts/sram_pulses.py
	@echo "Copy with $(POWER_HELD_BANK) held at $(POWER_HELD_LEVEL):"
	$(PYTHON) scripts/sram_pulses.py --requests $(POWER_DIR)/rtl.log --pulses $(POWER_DIR)/held.log \
	  --expect-fail "$(POWER_HELD_PIN)"
	@echo "Final netlist:"
	$(PYTHON) scripts/sram_pulses.py --requests $(POWER_DIR)/rtl.log --pulses $(POWER_DIR)/netlist.log
	touch $@

check_sram_pulses: $(POWER_DIR)/sram_pulses.pass

.PHONY: power check_sram_pulses
