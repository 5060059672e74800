# KIT AND VIEWS
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL = $(PLATFORM_DIR)/make_tracks.tcl
export SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export KLAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
export CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export MACRO_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(MACRO_MASTER).gds

# Run-time copies made by the synthesis build: the SRAM view without the
# address-pin slew limit, its LEF with antenna gate areas, and the cell lists.
export KIT_DIR ?= $(BUILD_DIR)/kit
export MACRO_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
export MACRO_LEF = $(KIT_DIR)/$(MACRO_MASTER).lef
export MACRO_LIB = $(KIT_DIR)/$(MACRO_MASTER).lib
export APPROVED_CELLS = $(KIT_DIR)/approved.txt
export DONT_USE_CELLS = $(KIT_DIR)/dont_use.txt
export LIB_FILES = $(SLOW_LIB) $(MACRO_LIB)
# Approved cells that the flow must not insert: the probe buffers have their
# output on met5, above the signal layers, and the lpflow cells need supplies
# that this block does not have.
export FLOW_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

export THREADS ?= 4

# FLOORPLAN
# The outline is frozen at the figures of the plan (Floorplan, RTL freeze): a
# core of 3,944.96 x 1,316.48 um requested (rows snap it to 3,944.50 x
# 1,313.76) inside a 10 um margin, a die of 3,964.96 x 1,336.48 um. It was
# sized at 45% utilization of the frozen netlist at 3:1; the utilization is
# still measured against that target, but no longer moves the outline.
export CORE_UTILIZATION = 45
export CORE_ASPECT = 3
export CORE_WIDTH = 3944.96
export CORE_HEIGHT = 1316.48
export CORE_MARGIN = 10
export ROW_SITE = unithd

export MACRO_EDGE_INSET = 40
export MACRO_WEST_INSET = 40
export MACRO_SPACING = 60
export CHANNEL_MOUTH_DEPTH = 70
export ROW_END_CORNER = 40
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
# Width of the band west of the east macro column that the east region takes
export REGION_EAST_BAND = 300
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
# One strap every 81.4 um. At 13.6 um each strap took two or three met4 tracks
# of its gcell column, and the detector's cluster overflowed on those columns.
export PDN_MET4_PITCH = 162.84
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
# Sites of padding on each side of the detector and report cells in global
# placement, which spreads their wires over more tracks
export PLACE_PADDED_CELLS = u_detector.* u_report.*
export PLACE_PADDING = 2
# Timing-driven placement only weights nets. Its own buffering strung the
# reset net through some 40 buffers in series (1.7 ns short of recovery), so
# the buffers are left to the repair stage.
export PLACE_KEEP_RESIZE = 0
export REGION_ADOPT_MARGIN = 10
export TIE_CELL = sky130_fd_sc_hd__conb_1
export TIE_LO_PORT = LO
export TIE_HI_PORT = HI
export PORT_BUFFER = sky130_fd_sc_hd__buf_4
# Repair in placement and after the tree works to a margin that covers what
# legalization, routing and sign-off's extraction take later. With 0.1 the
# placement repair left the detector's bank select 2.1 ns short, and sign-off
# read 0.28 ns of setup slack. After global routing only misses are mended,
# because buffers added there crowd the east region's corner by prof1b.
export SETUP_MARGIN_NS = 0.8
export GRT_SETUP_MARGIN_NS = 0.1
export SETUP_TARGET_NS = -0.67

# CLOCK TREE
# The tree takes its cells from the libraries less the don't-use list. A
# bound on all skew, with a reserve for routing, keeps the port registers and
# SRAM clock pins close to the mean arrival.
export CTS_MAX_SKEW_NS = 0.3
export HOLD_CELL = sky130_fd_sc_hd__dlygate4sd3_1
export HOLD_SLACK_MARGIN = 0.1
export MACRO_CLOCK = core_clk
export MACRO_CLOCK_PINS = clk0 clk1
# clk0 of the seven macros and clk1 of the two sample buffers, each behind
# its own gate.
export SRAM_CLOCK_GATES = 9
export CLOCK_GATE_CELLS = sky130_fd_sc_hd__sdlclkp_*
export CLOCK_GATE_CLOCK_PIN = CLK
# A gate whose SRAM clock pin lies within this distance of the macro's edge
# toward the logic band is placed in the band, this far inside the macro's
# corner (um).
export SRAM_GATE_BAND_REACH = 50
export SRAM_GATE_INSET = 10
# A gate takes its clock from the tree net arriving closest to the wanted
# time among those within twice this distance of its place beyond the
# nearest one (um), and may try those within four times, and a pin beyond it
# from every tree net gets a buffer.
# The wanted arrival leaves room for the gate's and the buffer's delays with
# their wires, as the final layouts gave them at ss against the clock-tree
# stage's estimate.
export SRAM_GATE_TREE_REACH = 150
# A gate farther than this from its clock net stands halfway to it (um)
export SRAM_GATE_NET_REACH = 60
# A pin timed further than this from the mean after the clock-tree stage
# tries up to SRAM_GATE_TRIES candidate nets
export SRAM_PIN_WINDOW_NS = 0.15
export SRAM_GATE_TRIES = 12
export SRAM_GATE_SLEW_NS = 0.30
# Cells whose nets may clock an SRAM gate
export SRAM_GATE_NET_DRIVERS = *_4 *_6 *_8 *_12 *_16
export SRAM_GATE_DELAY_NS = 0.50
export SRAM_BUFFER_DELAY_NS = 0.30
# Buffers on the output wire of a gate far from the tree
export SRAM_FAR_BUFFERS = 3

# GLOBAL ROUTE
# met1 and met2 keep 15% of their tracks back for detailed routing, met3 and
# met4 5%. The final global route must leave every gcell within that reserve.
export GRT_LAYER_ADJUSTMENTS = met1 0.15 met2 0.15 met3 0.05 met4 0.05
export GRT_OVERFLOW_GCELLS = 0
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30

# DETAILED ROUTE
export ROUTE_THREADS = 8

# PARASITICS
# Each corner is extracted with the kit's rules for its RC corner, as sign-off
# extracts: maximum RC at ss, minimum at ff and nominal at tt.
export RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_SLOW = $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_FAST = $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre
export RCX_RULES_TYPICAL = $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
# The technology LEF gives the cut layers no resistance, and the platform's
# wire settings give via3 and via4 about a tenth of the kit's figure, so each
# cut takes the kit's value in ohms.
export CUT_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
# The extractor (EXTRACTOR, set with the other tools) reads the stage's DEF.

# FILL AND FINAL
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# CLOCK MARGINS ON THE ROUTED LAYOUT
# At ss, an SRAM clock pin more than CLOCK_ECO_EARLY_NS before the registers'
# mean gets up to CLOCK_ECO_BUFFERS buffers ahead of its gate, and a tree
# buffer whose loads see a slew above CLOCK_ECO_SLEW_NS gets the next size of
# CLOCK_ECO_SIZES.
export CLOCK_ECO_EARLY_NS = 0.15
export CLOCK_ECO_BUFFER = sky130_fd_sc_hd__clkbuf_2
export CLOCK_ECO_BUFFERS = 4
export CLOCK_ECO_SLEW_NS = 0.38
export CLOCK_ECO_SIZES = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8

# ENGINEERING CHANGE
# With FLOW_ECO = 1 the routed and filled database passes through the
# engineering change before the final stage. ECO_SPEF_DIR names a sign-off
# run's parasitics folder to repair against, or is empty for the flow's own
# extraction. Release 1.1 needs it: after routing, prev's addr0[3] had a slew
# of 0.441 ns at ss against the 0.4 ns limit, and the change buffers that net.
export FLOW_ECO = 1
export ECO_SPEF_DIR =
export ECO_SPEF_SLOW = ss_100C_1v60.spef
export ECO_SPEF_FAST = ff_n40C_1v95.spef
export ECO_SETUP_MARGIN_NS = 0.02
export ECO_HOLD_MARGIN_NS = 0.02
