# CLOCKS
if {$srch_mode eq "func"} {
    set core_period 13.333
    set reg_period 20.0
} else {
    set core_period 40.0
    set reg_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays carry twice the cells' margin at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# TEST CONTROLS
set test_value [expr {$srch_mode eq "shift" ? 1 : 0}]
# Functional mode holds scan shift and the reset bypass off, shift mode holds both on.
set_case_analysis $test_value [get_ports scan_en]
# The reset bypass follows scan shift, so the tester drives every flop's clear from the pins.
set_case_analysis $test_value [get_ports test_mode]

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# SAMPLES IN, WEST EDGE
set samples [get_ports {smp_i[*] smp_q[*] smp_valid smp_frame}]
set_input_delay {*}$core -max 5.3 $samples
set_input_delay {*}$core -min 0.0 $samples

# FORWARDED SAMPLES, EAST EDGE
set forwarded [get_ports {fwd_i[*] fwd_q[*] fwd_valid fwd_frame}]
set_output_delay {*}$core -max 6.0 $forwarded
set_output_delay {*}$core -min 0.0 $forwarded

# PATH REPORTS, EAST EDGE
set reports [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core -max 6.7 $reports
set_output_delay {*}$core -min 0.0 $reports
set_input_delay {*}$core -max 6.0 [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]

# REGISTER PORT, NORTH EDGE
set requests [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max 8.0 $requests
set_input_delay {*}$reg -min 0.0 $requests
set answers [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$reg -max 9.0 $answers
set_output_delay {*}$reg -min 0.0 $answers

# SCAN CHAINS, SOUTH EDGE
# Chains 0 to 6 shift on core_clk and chain 7 on reg_clk. The tester gets a quarter of the chain
# clock's period on each side, 10 ns while shifting at 25 MHz.
set core_scan [expr {$core_period / 4}]
set reg_scan [expr {$reg_period / 4}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_scan $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $core_scan $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$reg -max $reg_scan [get_ports {scan_in[7]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg -max $reg_scan [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESETS
set resets [get_ports {core_rst_n reg_rst_n}]
# Both resets assert without a clock and release through a synchronizer in each domain that they
# clear, so the pin only needs its wire to every clear pin bounded, within one core period.
set_max_delay $core_period -ignore_clock_latency -from $resets
# A hold check against a clock means nothing at a pin that no clock launches.
set_false_path -hold -from $resets

# REGISTER-PORT CROSSING
# Synthesis names cells inside its kept units with a slash and sets unit_separator to say so. The
# flat netlist of the layout joins the levels with a dot.
if {![info exists unit_separator]} {
    set unit_separator .
}
set front u_reg_port$unit_separator
set core_side u_registers$unit_separator
set to_core [get_cells [list ${front}request* ${front}held_*]]
set to_port [get_cells [list ${core_side}acknowledge* ${core_side}read_data*]]
# The request level crosses through a two-flop synchronizer, and the held fields are loaded into
# the core two core edges after that level is first sampled. One core period bounds each path, well
# inside those two cycles.
set_max_delay 13.333 -ignore_clock_latency -from $to_core -to [get_clocks core_clk]
# The two clocks are asynchronous, so hold against the core clock means nothing on these paths.
set_false_path -hold -from $to_core -to [get_clocks core_clk]
# The acknowledge level and the read-data holding register cross back the same way, and the read
# data is loaded two reg_clk edges after the acknowledge is first sampled.
set_max_delay 13.333 -ignore_clock_latency -from $to_port -to [get_clocks reg_clk]
# Hold against the register-port clock means nothing on these paths either.
set_false_path -hold -from $to_port -to [get_clocks reg_clk]

# SLEW
# The SRAM Liberty caps addr0, addr1 and wmask0 at 0.04 ns, which no approved cell meets at ss. The
# flow repairs against a copy of the Liberty without that cap, and those pins are held to this limit
# on the design instead, which also keeps them within ten times the range of the macro's tables.
set_max_transition 0.4 [current_design]
