# KIT AND VIEWS
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL = $(PLATFORM_DIR)/make_tracks.tcl
export SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Run-time copies made by the synthesis build: the SRAM view without the
# address-pin slew limit, its LEF with antenna gate areas, and the cell lists.
export KIT_DIR ?= $(BUILD_DIR)/kit
export MACRO_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
export MACRO_LEF = $(KIT_DIR)/$(MACRO_MASTER).lef
export MACRO_LIB = $(KIT_DIR)/$(MACRO_MASTER).lib
export APPROVED_CELLS = $(KIT_DIR)/approved.txt
export DONT_USE_CELLS = $(KIT_DIR)/dont_use.txt
export LIB_FILES = $(SLOW_LIB) $(MACRO_LIB)

export THREADS ?= 4

# FLOORPLAN
export CORE_UTILIZATION = 45
export CORE_ASPECT = 3
export CORE_MARGIN = 10
export ROW_SITE = unithd

export MACRO_EDGE_INSET = 40
export MACRO_WEST_INSET = 40
export MACRO_SPACING = 60
# Share of the core width east of the profile columns, for the detector and
# report logic.
export MACRO_EAST_SHARE = 0.1
export MACRO_GRID = 6.9
export MACRO_GRID_OFFSET = 0.8
export MACRO_HALO = 6

export MACRO_NORTH = sbuf0:MX prev:R0 prof2a:R0 prof2b:R0
export MACRO_SOUTH = sbuf1:R0 prof1a:MX prof1b:MX

export PIN_LAYER_HOR = met3
export PIN_LAYER_VER = met2
export PINS_WEST = smp_*
export PINS_EAST = fwd_* rpt_*
export PINS_NORTH = reg_*
export PINS_SOUTH = core_rst_n scan_* test_mode
export PIN_CENTRE_SOUTH = core_clk

# Unit regions keep cells of the named modules inside boxes that follow the
# data flow. The relay boxes cut the forward path into thirds of the length.
export REGION_WEST = u_input.* u_sample_buffer.write_*
export REGION_CORRELATOR = u_correlator.*
export REGION_STTD = u_sttd.*
export REGION_ENERGY = u_energy.*
export REGION_EAST = u_detector.* u_report.* u_forward.fwd_*
export RELAY_FIRST = u_forward.relay1*
export RELAY_SECOND = u_forward.relay2*
export RELAY_FENCE_DENSITY = 0.3

export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLOCK_LAYER = met3

# POWER GRID
export PDN_RAIL_WIDTH = 0.48
export PDN_MACRO_HALO = 2.0
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 27.14
export PDN_MET4_OFFSET = 13.57
export PDN_MET5_WIDTH = 1.6
export PDN_MET5_PITCH = 27.2
export PDN_MET5_OFFSET = 13.6

# SCAN
export SCAN_ENABLE = scan_en
export TEST_PORTS = scan_en test_mode
export SCAN_CHAINS_CORE = 7
# The eight scan ports of the interface carry 7,504 core flops in seven chains,
# so a core chain holds about 1,072 flops (43 us of shift at 25 MHz).
export SCAN_CHAIN_MAX = 1100
export SCAN_CLOCK_CORE = core_clk
export SCAN_CLOCK_REG = reg_clk
export SYNC_FIRST_STAGE = *.meta*
export SCAN_STRIPE = 20

# PLACEMENT
export PLACE_DENSITY = 0.45
# Timing-driven placement only weights nets. Its own buffering strung the
# reset net through some 40 buffers in series (1.7 ns short of recovery), so
# the buffers are left to the repair stage.
export PLACE_KEEP_RESIZE = 0
export REGION_ADOPT_MARGIN = 10
export TIE_CELL = sky130_fd_sc_hd__conb_1
export TIE_LO_PORT = LO
export TIE_HI_PORT = HI
export PORT_BUFFER = sky130_fd_sc_hd__buf_4
# Repair leaves some slack for legalization to spend.
export SETUP_MARGIN_NS = 0.1
export SETUP_TARGET_NS = -0.67
