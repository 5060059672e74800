# RTL simulation of the top-level testbench in Verilator.
# Use: make -f tools/sim.mk bench, or include it from the Makefile.

SIM_DIR      ?= build/tb
SIM_THREADS  ?= 4
SIM_JOBS     ?= 4
VERILATOR    ?= verilator
PYTHON       ?= python3
PDK_ROOT     ?= /opt/pdk

SIM_PERIOD   := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_TOP      := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

SIM_KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_KIT_HD   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_CELLS    := $(SIM_KIT_HD)/primitives.v $(SIM_KIT_HD)/sky130_fd_sc_hd.v
SIM_SRAM     := tb/sram_model.v
SIM_EXE      := $(SIM_DIR)/obj/V$(SIM_TOP)

# BENCH BUILD
# The options follow the sign-off command's build of the bench, so that the CPU
# seconds printed here compare with its figure. The SRAM is the project's model,
# which signoff/srch.toml names for the macro.
SIM_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module $(SIM_TOP) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN \
	--x-initial unique --x-assign unique --output-groups $(SIM_THREADS) --output-split-cfuncs 1000 \
	-MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	-DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps -Mdir $(SIM_DIR)/obj
SIM_SOURCES := $(SIM_CELLS) $(SIM_SRAM) $(SIM_RTL) $(SIM_BENCH)

# The build is redone when the content of a source or the options change, not
# their dates.
$(SIM_DIR)/bench.stamp: $(SIM_SOURCES) tools/sim.mk FORCE
	@mkdir -p $(SIM_DIR)
	@{ sha256sum $(SIM_SOURCES) && printf '%s\n' '$(subst ','\'',$(SIM_FLAGS))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SIM_EXE): $(SIM_DIR)/bench.stamp
	rm -rf $(SIM_DIR)/obj
	$(VERILATOR) $(SIM_FLAGS) $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
		|| (tail -30 $(SIM_DIR)/build.log; exit 1)

# BENCH RUNS
# Every plusargs entry of design.json is one run, as in sign-off, and SIM_JOBS
# of them run side by side. A run passes when its last line is BENCH PASS, no
# line says BENCH FAIL and it exits with 0. The seconds are the CPU time that
# Verilator prints at the end, which sign-off adds up.
.PHONY: bench bench-build sram_model_check FORCE
FORCE:

bench-build: $(SIM_EXE)

bench: $(SIM_EXE)
	@rm -rf $(SIM_DIR)/runs && mkdir -p $(SIM_DIR)/runs
	@$(PYTHON) -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' \
	| xargs -P $(SIM_JOBS) -I ARGS sh -c 'name=$$(echo "ARGS" | sed "s/^+//; s/ +/,/g"); \
		$(SIM_EXE) +verilator+seed+1 ARGS +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/runs/$$name.log 2>&1; \
		echo $$? > $(SIM_DIR)/runs/$$name.status'
	@failed=0; total=0; \
	for status in $(SIM_DIR)/runs/*.status; do \
		log=$${status%.status}.log; name=$$(basename $${status%.status}); \
		last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log | tail -1); \
		if [ "$$(cat $$status)" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log \
			&& [ -n "$$seconds" ]; then result=pass; else result=FAIL; failed=1; fi; \
		printf '%-60s %s %6s s\n' "$$name" $$result "$${seconds:-?}"; \
		total=$$(echo "$$total + $${seconds:-0}" | bc); \
	done; \
	printf '%-60s      %6s s\n' "total CPU" $$total; exit $$failed

# SRAM MODEL CHECK
# The project's SRAM model against the kit's, renamed, on random accesses. A copy
# of the model with one write-mask bit moved must fail, so that a check that
# cannot tell them apart never passes.
SIM_CHECK_DIR := $(SIM_DIR)/sram_model_check
SIM_CHECK_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module sram_model_check \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-initial unique --x-assign unique

sram_model_check: $(SIM_SRAM) tb/sram_model_check.sv $(SIM_KIT_SRAM)
	@rm -rf $(SIM_CHECK_DIR) && mkdir -p $(SIM_CHECK_DIR)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
		-e 's/^module sky130_sram_2kbyte_1rw1r_32x512_8\b/module kit_sram/' $(SIM_KIT_SRAM) > $(SIM_CHECK_DIR)/kit_sram.v
	sed 's/if (mask0\[2\])/if (mask0[1])/' $(SIM_SRAM) > $(SIM_CHECK_DIR)/broken_model.v
	cmp -s $(SIM_SRAM) $(SIM_CHECK_DIR)/broken_model.v && { echo "sram_model_check: the broken copy equals the model" >&2; exit 1; } || true
	@for model in own broken; do \
		source=$(SIM_SRAM); [ $$model = broken ] && source=$(SIM_CHECK_DIR)/broken_model.v; \
		$(VERILATOR) $(SIM_CHECK_FLAGS) -Mdir $(SIM_CHECK_DIR)/obj_$$model $(SIM_CHECK_DIR)/kit_sram.v $$source \
			tb/sram_model_check.sv > $(SIM_CHECK_DIR)/build_$$model.log 2>&1 \
			|| { tail -20 $(SIM_CHECK_DIR)/build_$$model.log; exit 1; }; \
		$(SIM_CHECK_DIR)/obj_$$model/Vsram_model_check +verilator+rand+reset+2 > $(SIM_CHECK_DIR)/$$model.log 2>&1; \
	done
	@grep -qx 'SRAM MODEL PASS' $(SIM_CHECK_DIR)/own.log && ! grep -q 'SRAM MODEL FAIL' $(SIM_CHECK_DIR)/own.log \
		|| { grep 'SRAM MODEL' $(SIM_CHECK_DIR)/own.log | head; echo "sram_model_check: the model differs from the kit's" >&2; exit 1; }
	@grep -q 'SRAM MODEL FAIL' $(SIM_CHECK_DIR)/broken.log && ! grep -qx 'SRAM MODEL PASS' $(SIM_CHECK_DIR)/broken.log \
		|| { echo "sram_model_check: the broken copy was not caught" >&2; exit 1; }
	@grep 'values compared' $(SIM_CHECK_DIR)/own.log
	@echo "sram_model_check: pass, and the broken copy fails"
