# RTL simulation of the top-level testbench in Verilator.
# Use: make -f tools/sim.mk bench, or include it from the Makefile.

SIM_DIR      ?= build/tb
SIM_THREADS  ?= 4
VERILATOR    ?= verilator
PYTHON       ?= python3
PDK_ROOT     ?= /opt/pdk

SIM_PERIOD   := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_TOP      := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

SIM_KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_KIT_HD   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAM     := $(SIM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_EXE      := $(SIM_DIR)/obj/V$(SIM_TOP)

# The kit's SRAM model prints every access unless VERBOSE is 0.
$(SIM_SRAM): $(SIM_KIT_SRAM)
	mkdir -p $(SIM_DIR)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

SIM_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module $(SIM_TOP) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN \
	-DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps -Mdir $(SIM_DIR)/obj

$(SIM_EXE): $(SIM_RTL) $(SIM_BENCH) $(SIM_SRAM)
	$(VERILATOR) $(SIM_FLAGS) $(SIM_KIT_HD)/primitives.v $(SIM_KIT_HD)/sky130_fd_sc_hd.v \
		$(SIM_SRAM) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
		|| (tail -30 $(SIM_DIR)/build.log; exit 1)

# Every plusargs entry of design.json is one run, as in sign-off.
.PHONY: bench bench-build
bench-build: $(SIM_EXE)

bench: $(SIM_EXE)
	@mkdir -p $(SIM_DIR)/runs
	@$(PYTHON) -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' \
	| { failed=0; while read -r args; do \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		$(SIM_EXE) $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/runs/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $(SIM_DIR)/runs/$$name.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/runs/$$name.log; then \
			result=pass; else result=FAIL; failed=1; fi; \
		printf '%-60s %s %6.2f s\n' "$$name" $$result $$(echo "$$end - $$start" | bc); \
	done; exit $$failed; }
