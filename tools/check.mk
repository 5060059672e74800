# Scan shift and four-state reset simulations in poppy.
# Use: make -f tools/check.mk scan_shift reset_x, or include it from the Makefile.

CHECK_DIR      ?= build/checks
CHECK_THREADS  ?= 4
CHECK_TIMEOUT  ?= 900
SIM            ?= poppy
PYTHON         ?= python3
PDK_ROOT       ?= /opt/pdk

SCAN_NETLIST   ?= build/srch/place/srch.v
SCAN_CHAINS    ?= build/srch/global_place/scan_chains.txt
RESET_NETLIST  ?= build/srch/synth/srch.v

CHECK_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_KIT_HD   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
CHECK_CELLS    := $(CHECK_KIT_HD)/primitives.v $(CHECK_KIT_HD)/sky130_fd_sc_hd.v
CHECK_SRAM     := $(CHECK_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v
CHECK_FLAGS    := -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(CHECK_THREADS)

# poppy exits 1 on $error. The log must also hold the testbench's pass line and
# none of its fail lines, so a run cut short never passes.
# $(call check_sim,LOG,PASS LINE,TOP,FILES)
define check_sim
timeout $(CHECK_TIMEOUT) $(SIM) sim $(CHECK_FLAGS) --top $(3) $(4) > $(1) 2>&1; status=$$?; \
  grep -E 'FAIL|ERROR|error:' $(1) | grep -v WARNING | head -20; \
  if [ $$status -ne 0 ]; then echo "$(1): simulator exit $$status" >&2; exit 1; fi; \
  if grep -q ' FAIL' $(1); then echo "$(1): the testbench reports a failure" >&2; exit 1; fi; \
  if ! grep -qx '$(2)' $(1); then echo "$(1): no '$(2)' line" >&2; exit 1; fi; \
  echo "$(1): $(2)"
endef

define check_inputs
@for file in $(1); do \
  if [ ! -f $$file ]; then echo "$@: $$file is missing" >&2; exit 1; fi; \
done
endef

# The kit's SRAM model prints every access unless VERBOSE is 0.
$(CHECK_SRAM): $(CHECK_KIT_SRAM)
	mkdir -p $(CHECK_DIR)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@ || { rm -f $@; echo "$@: VERBOSE not found in the kit model" >&2; exit 1; }

# SCAN SHIFT
.PHONY: scan_shift
scan_shift: $(CHECK_SRAM)
	$(call check_inputs,$(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py)
	mkdir -p $(CHECK_DIR)/scan_shift
	$(PYTHON) scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --out $(CHECK_DIR)/scan_shift/scan_shift_tb.sv
	@$(call check_sim,$(CHECK_DIR)/scan_shift/sim.log,SCAN SHIFT PASS,scan_shift_tb,\
	  $(CHECK_CELLS) $(CHECK_SRAM) $(SCAN_NETLIST) $(CHECK_DIR)/scan_shift/scan_shift_tb.sv)

# FOUR-STATE RESET
RESET_BENCH := tests/reset_x/srch_reset_x_tb.sv

.PHONY: reset_x reset_x_rtl reset_x_netlist
reset_x: reset_x_rtl reset_x_netlist

reset_x_rtl: $(CHECK_SRAM)
	$(call check_inputs,$(RESET_BENCH) $(CHECK_RTL))
	mkdir -p $(CHECK_DIR)/reset_x
	@$(call check_sim,$(CHECK_DIR)/reset_x/rtl.log,RESET X PASS,srch_reset_x_tb,\
	  $(CHECK_CELLS) $(CHECK_SRAM) $(CHECK_RTL) $(RESET_BENCH))

reset_x_netlist: $(CHECK_SRAM)
	$(call check_inputs,$(RESET_BENCH) $(RESET_NETLIST))
	mkdir -p $(CHECK_DIR)/reset_x
	@$(call check_sim,$(CHECK_DIR)/reset_x/netlist.log,RESET X PASS,srch_reset_x_tb,\
	  $(CHECK_CELLS) $(CHECK_SRAM) $(RESET_NETLIST) $(RESET_BENCH))
